from collections import Counter
from dataclasses import dataclass

MASK16 = 0xFFFF
MASK40 = (1 << 40) - 1
QUOTIENT_MAX = (1 << 25) - 1


# arithmetic

def seed(index):
    return (1 << 24) // (257 + 2 * index)


def reciprocal(value):
    if not 0 < value <= MASK40:
        raise ValueError("reciprocal operand out of range")
    exponent = value.bit_length() - 1
    mantissa = value << (39 - exponent)
    start = seed((mantissa >> 32) & 0x7F)
    high = mantissa >> 16
    product = high * start
    error = (1 << 25) - (product >> 15)
    return (start * error) >> 16, exponent


def ratio(total, count, scale):
    if total == 0 or count == 0:
        return 0
    inverse, exponent = reciprocal(total)
    product = count * inverse
    # the sum is 16.16 and the ratio 4.12, so r = count * 2^(k + 28) / S
    shift = exponent - 4 - scale
    if shift <= 0:
        return MASK16
    return min((product + (1 << (shift - 1))) >> shift, MASK16)


def quotient(back, norm):
    inverse, exponent = reciprocal(norm)
    return min((back * inverse) >> (exponent + 16), QUOTIENT_MAX)


def update(voxel, back, norm):
    if norm == 0:
        return voxel
    return min(MASK16, (voxel * quotient(back, norm) + (1 << 19)) >> 20)


# image layout

def voxel_bank(voxel):
    row, col = voxel >> 6, voxel & 63
    return (row + col + ((row >> 2) & 3)) & 3


def voxel_word(voxel):
    return ((voxel >> 6) << 2) | ((voxel & 63) >> 4)


def voxel_slot(voxel):
    return (voxel >> 2) & 3


def voxel_at(bank, word, slot):
    row = word >> 2
    col = (word & 3) * 16 + slot * 4
    col |= (bank - row - ((row >> 2) & 3)) & 3
    return row * 64 + col


# stream beat

@dataclass
class Beat:
    data: int = 0
    vox_index: int = 0
    vox_last: int = 0
    ray_count: int = 0
    ray_bin: int = 0
    ray_last: int = 0
    phase: int = 0
    subset_first: int = 0

    def pack(self):
        return (self.data
                | self.vox_index << 128
                | self.vox_last << 176
                | self.ray_count << 180
                | self.ray_bin << 196
                | self.ray_last << 206
                | self.phase << 207
                | self.subset_first << 208)

    @classmethod
    def unpack(cls, word):
        return cls(data=word & ((1 << 128) - 1),
                   vox_index=(word >> 128) & ((1 << 48) - 1),
                   vox_last=(word >> 176) & 0xF,
                   ray_count=(word >> 180) & MASK16,
                   ray_bin=(word >> 196) & 0x3FF,
                   ray_last=(word >> 206) & 1,
                   phase=(word >> 207) & 1,
                   subset_first=(word >> 208) & 1)

    def entry(self, lane):
        return (self.data >> (32 * lane)) & 0xFFFFFFFF

    def header(self, lane):
        return (self.vox_index >> (12 * lane)) & 0xFFF


# engine

class Engine:
    def __init__(self):
        self.banks = [[0] * 256 for _ in range(4)]
        self.copies = [[0] * 64 for _ in range(4)]
        self.visited = [False] * 64
        self.count_scale = 0
        self.reset()

    def reset(self):
        self.error_count = 0
        self.subset_count = 0
        self.running = False
        self.phase = None
        self.scale = 0
        self.phase_count = 0
        self.stats = Counter()
        self.ray_sum = 0
        self.ray_open = False
        self.voxel_open = [False] * 4
        self.back = [0] * 4
        self.norm = [0] * 4
        self.lane_word = [None] * 4

    # memories

    def read_voxel(self, voxel):
        word = self.banks[voxel_bank(voxel)][voxel_word(voxel)]
        return (word >> (16 * voxel_slot(voxel))) & MASK16

    def write_voxel(self, voxel, value):
        bank, word, shift = voxel_bank(voxel), voxel_word(voxel), 16 * voxel_slot(voxel)
        line = self.banks[bank][word] & ~(MASK16 << shift)
        self.banks[bank][word] = line | (value << shift)

    def read_ratio(self, lane, bin_index):
        word = bin_index >> 4
        if not self.visited[word]:
            return 0
        return (self.copies[lane][word] >> (16 * (bin_index & 15))) & MASK16

    def write_ratio(self, bin_index, value):
        word, shift = bin_index >> 4, 16 * (bin_index & 15)

        # a word first written in this subset starts from zeros
        line = self.copies[0][word] if self.visited[word] else 0
        self.visited[word] = True
        line = (line & ~(MASK16 << shift)) | (value << shift)
        for copy in self.copies:
            copy[word] = line

    # slice port

    def load(self, words):
        if len(words) != 1024:
            raise ValueError("a load is 1,024 beats")
        for beat, data in enumerate(words):
            row, col = beat >> 4, 4 * (beat & 15)
            for i in range(4):
                self.write_voxel(row * 64 + col + i, (data >> (16 * i)) & MASK16)

    def unload(self):
        words = []
        for beat in range(1024):
            row, col = beat >> 4, 4 * (beat & 15)
            data = 0
            for i in range(4):
                data |= self.read_voxel(row * 64 + col + i) << (16 * i)
            words.append(data)
        return words

    def image(self):
        return [self.read_voxel(v) for v in range(4096)]

    # matrix stream

    def run(self, beats):
        for beat in beats:
            self.take(beat)

    def finish(self):
        self.close_phase()
        self.ray_open = False
        self.voxel_open = [False] * 4

    def take(self, beat):
        if beat.subset_first:
            self.running = True
            self.subset_count = (self.subset_count + 1) & MASK16
            self.scale = self.count_scale
            self.visited = [False] * 64
            self.start_phase(beat.phase)
        elif not self.running:
            self.stats["dropped beats"] += 1
            return
        elif beat.phase != self.phase:
            self.start_phase(beat.phase)

        self.stats["beats"] += 1
        if beat.phase:
            self.backward(beat)
        else:
            self.forward(beat)

    def close_phase(self):
        self.stats["rays left open"] += self.ray_open
        self.stats["voxels left open"] += sum(self.voxel_open)

    def start_phase(self, phase):
        self.close_phase()
        self.phase = phase
        self.phase_count += 1
        self.ray_sum = 0
        self.ray_open = False
        self.voxel_open = [False] * 4
        self.back = [0] * 4
        self.norm = [0] * 4
        self.lane_word = [None] * 4

    def error(self, kind):
        self.error_count = min(MASK16, self.error_count + 1)
        self.stats["error: " + kind] += 1

    def forward(self, beat):
        for lane in range(4):
            entry = beat.entry(lane)
            if not (entry >> 28) & 1:
                continue
            if entry >> 29:
                self.error("reserved bit")
                continue
            voxel = (entry >> 16) & 0xFFF
            if voxel_bank(voxel) != lane:
                self.error("forward voxel bank")
                continue
            product = self.read_voxel(voxel) * (entry & MASK16)
            self.ray_sum = (self.ray_sum + product) & MASK40

        self.ray_open = not beat.ray_last
        if beat.ray_last:
            value = ratio(self.ray_sum, beat.ray_count, self.scale)
            self.write_ratio(beat.ray_bin, value)
            self.stats["rays"] += 1
            self.stats["ratios zero"] += value == 0
            self.stats["ratios saturated"] += value == MASK16
            self.ray_sum = 0

    def backward(self, beat):
        for lane in range(4):
            header = beat.header(lane)
            last = (beat.vox_last >> lane) & 1
            floor = self.lane_word[lane]

            # the entry and its last flag both go, so the voxel is not updated
            if voxel_bank(header) != lane or (floor is not None and voxel_word(header) < floor):
                self.error("voxel header")
                if last:
                    self.back[lane] = 0
                    self.norm[lane] = 0
                    self.voxel_open[lane] = False
                    self.stats["voxels dropped"] += 1
                continue
            self.lane_word[lane] = voxel_word(header)
            self.voxel_open[lane] = not last

            entry = beat.entry(lane)
            if (entry >> 28) & 1:
                weight = entry & MASK16
                if entry >> 29:
                    self.error("reserved bit")
                elif (entry >> 26) & 3:
                    self.error("bin range")
                else:
                    value = self.read_ratio(lane, (entry >> 16) & 0x3FF)
                    self.back[lane] = (self.back[lane] + value * weight) & MASK40
                    self.norm[lane] = (self.norm[lane] + weight) & MASK40

            if last:
                old = self.read_voxel(header)
                new = update(old, self.back[lane], self.norm[lane])
                self.write_voxel(header, new)
                self.stats["voxels"] += 1
                self.stats["voxels unchanged (N = 0)"] += self.norm[lane] == 0
                self.stats["voxels saturated"] += new == MASK16 and self.norm[lane] != 0
                self.back[lane] = 0
                self.norm[lane] = 0
