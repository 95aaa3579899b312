import math
import random

from case_files import CASES, read_case, write_case, write_hex
from osem_model import (MASK16, Beat, Engine, ratio, reciprocal, seed, update, voxel_at, voxel_bank,
                        voxel_word)
from stream_rules import full_rate_violations, phases


def entry(index, weight, valid=1, reserved=0):
    return reserved << 29 | valid << 28 | (index & 0xFFF) << 16 | (weight & MASK16)


def bank_voxel(rng, bank, words=range(256)):
    return voxel_at(bank, rng.choice(words), rng.randrange(4))


def spread_weight(rng):
    return min(MASK16, int(2 ** rng.uniform(0, 16)))


# images

def phantom(rng):
    image = [0] * 4096
    for row in range(64):
        for col in range(64):
            x, y = (col - 31.5) / 29, (row - 31.5) / 25
            if x * x + y * y > 1:
                continue
            value = 9000 + 3000 * x - 2000 * y
            if (col - 20) ** 2 + (row - 26) ** 2 < 30:
                value *= 4.5
            if (col - 42) ** 2 + (row - 38) ** 2 < 20:
                value = 0
            if 34 <= col < 40 and 18 <= row < 24:
                value *= 0.2
            value *= rng.uniform(0.85, 1.15)
            image[row * 64 + col] = max(0, min(MASK16, int(value)))
    for _ in range(40):
        image[rng.randrange(4096)] = rng.randrange(1 << 16)
    return image


def raster(image):
    words = []
    for beat in range(1024):
        row, col = beat >> 4, 4 * (beat & 15)
        words.append(sum(image[row * 64 + col + i] << (16 * i) for i in range(4)))
    return words


# ray geometry

def segment(angle, offset, start, length):
    step = 1 / 16
    dx, dy = math.cos(angle), math.sin(angle)
    lengths = {}
    for i in range(int(length / step)):
        t = start + (i + 0.5) * step
        x = 32 - offset * dy + t * dx
        y = 32 + offset * dx + t * dy
        if 0 <= x < 64 and 0 <= y < 64:
            voxel = int(y) * 64 + int(x)
            lengths[voxel] = lengths.get(voxel, 0) + step
    return list(lengths.items())


def geometry_ray(rng, angle, offset, length, scale):
    while True:
        start = rng.uniform(-30, 30 - length)
        pieces = segment(angle, offset, start, length)
        weighted = [(voxel, min(MASK16, round(size * scale))) for voxel, size in pieces]
        weighted = [(voxel, weight) for voxel, weight in weighted if weight]
        if weighted:
            return weighted


# forward projection

class Ray:
    def __init__(self, bin_index, count=0, lanes=None, beats=1):
        self.bin = bin_index
        self.count = count
        self.lanes = lanes or [[], [], [], []]
        self.beats = beats

    @classmethod
    def of(cls, bin_index, weighted, count=0):
        ray = cls(bin_index, count)
        for voxel, weight in weighted:
            ray.lanes[voxel_bank(voxel)].append(entry(voxel, weight))
        return ray

    def length(self):
        return max([self.beats] + [len(lane) for lane in self.lanes])


def ray_sum(engine, ray):
    total = 0
    for lane, entries in enumerate(ray.lanes):
        for word in entries:
            voxel = (word >> 16) & 0xFFF
            if (word >> 28) == 1 and voxel_bank(voxel) == lane:
                total += engine.read_voxel(voxel) * (word & MASK16)
    return total & ((1 << 40) - 1)


def target_count(rng, total, scale, low=0.5, high=2.0):
    factor = math.exp(rng.uniform(math.log(low), math.log(high)))
    return min(MASK16, round(factor * total / (1 << (scale + 16))))


def forward_beats(rays, junk=None):
    beats = []
    for ray in rays:
        length = ray.length()
        for position in range(length):
            data = 0
            for lane, entries in enumerate(ray.lanes):
                if position < len(entries):
                    data |= entries[position] << (32 * lane)
            beat = Beat(data=data, ray_count=ray.count, ray_bin=ray.bin,
                        ray_last=int(position == length - 1))
            if junk:
                beat.vox_index = junk.getrandbits(48)
                beat.vox_last = junk.getrandbits(4)
            beats.append(beat)
    return beats


# backprojection

def voxel_run(voxel, entries, length=None, rng=None, last=True):
    length = max(length or 0, len(entries), 1)
    slots = [0] * length
    places = sorted(rng.sample(range(length), len(entries))) if rng else range(len(entries))
    for place, word in zip(places, entries):
        slots[place] = word
    return [(voxel, word, int(last and position == length - 1))
            for position, word in enumerate(slots)]


def parking_voxel(lane, program):
    seen = {header for header, _, _ in program}
    word = max([voxel_word(header) for header, _, _ in program if voxel_bank(header) == lane] or [0])
    for candidate in range(word, 256):
        for slot in range(4):
            voxel = voxel_at(lane, candidate, slot)
            if voxel not in seen:
                return voxel
    raise ValueError("lane %d has no voxel left to park on" % lane)


def backward_beats(programs, junk=None):
    length = max(len(program) for program in programs)
    padded = []
    for lane, program in enumerate(programs):
        if len(program) < length:

            # an open run is carried on rather than followed by another voxel
            if program and not program[-1][2]:
                voxel = program[-1][0]
            else:
                voxel = parking_voxel(lane, program)
            program = program + voxel_run(voxel, [], length - len(program), last=False)
        padded.append(program)
    beats = []
    for position in range(length):
        beat = Beat(phase=1)
        for lane in range(4):
            header, word, last = padded[lane][position]
            beat.data |= word << (32 * lane)
            beat.vox_index |= header << (12 * lane)
            beat.vox_last |= last << lane
        if junk:
            beat.ray_count = junk.getrandbits(16)
            beat.ray_bin = junk.getrandbits(10)
            beat.ray_last = junk.getrandbits(1)
        beats.append(beat)
    return beats


def transpose(rays):
    entries = {}
    for ray in rays:
        for lane_entries in ray.lanes:
            for word in lane_entries:
                voxel = (word >> 16) & 0xFFF
                entries.setdefault(voxel, []).append(entry(ray.bin, word & MASK16))
    lanes = [[], [], [], []]
    for voxel in sorted(entries, key=lambda v: (voxel_word(v), v)):
        lanes[voxel_bank(voxel)].append((voxel, entries[voxel]))
    return lanes


def subset_beats(*phase_lists):
    beats = [beat for part in phase_lists for beat in part]
    beats[0].subset_first = 1
    return beats


# rounding edges of the ratio

def ratio_from(inverse, exponent, count, scale):
    shift = exponent - 4 - scale
    if shift <= 0:
        return MASK16
    return min((count * inverse + (1 << (shift - 1))) >> shift, MASK16)


def newton_error(total):
    exponent = total.bit_length() - 1
    mantissa = total << (39 - exponent)
    product = (mantissa >> 16) * seed((mantissa >> 32) & 0x7F)
    return (1 << 25) - (product >> 15)


# The top row of s * e always has seed bit 15, so bit b of e - 1 there weighs 2^(b - 1)
# in y. The ray's count puts its ratio within that weight of a rounding edge, on the
# side that a stuck bit would cross (clear bit and y up, or set bit and y down).
def newton_edge_ray(rng, engine, bin_index, lane, bit, sign):
    while True:
        voxel = bank_voxel(rng, lane)
        value = engine.read_voxel(voxel)
        if value < 1000:
            continue
        weight = rng.randrange(1, 1 << 16)
        total = value * weight
        if ((newton_error(total) - 1) >> bit & 1) != (sign < 0):
            continue
        inverse, exponent = reciprocal(total)
        moved = inverse + sign * (1 << (bit - 1))
        for count in range(1, 1 << 16):
            value = ratio_from(inverse, exponent, count, engine.count_scale)
            if value > 16000:
                break
            if value >= 2048 and ratio_from(moved, exponent, count, engine.count_scale) != value:
                return Ray.of(bin_index, [(voxel, weight)], count)


# a voxel whose update moves with one unit of the ratio it reads at weight 0x8000
def edge_target(engine, lane, program, ray):
    value = ratio(ray_sum(engine, ray), ray.count, engine.count_scale)
    floor = max([voxel_word(header) + 1 for header, _, _ in program] or [0])
    for word in range(floor, 256):
        for slot in range(4):
            voxel = voxel_at(lane, word, slot)
            old = engine.read_voxel(voxel)
            results = {update(old, (value + step) * 0x8000, 0x8000) for step in (-1, 0, 1)}
            if 8192 <= old < 15000 and len(results) == 3:
                return voxel
    raise ValueError("lane %d has no voxel left for ratio %d" % (lane, value))


# case assembly

class Case:
    def __init__(self, name, scale, image, rng):
        self.name = name
        self.rng = rng
        self.scale = scale
        self.image_in = raster(image)
        self.engine = Engine()
        self.engine.count_scale = scale
        self.engine.load(self.image_in)
        self.beats = []
        self.planned_errors = 0

    def add(self, beats):
        self.engine.run(beats)
        self.beats += beats

    def counted(self, rays):
        for ray in rays:
            if ray.count is None:
                ray.count = target_count(self.rng, ray_sum(self.engine, ray), self.scale)
        return rays

    def write(self, full_rate=False):
        self.engine.finish()
        phase_count = len(phases(self.beats))
        meta = [len(self.beats), self.scale, self.engine.error_count,
                self.engine.subset_count, phase_count, 0, 0, 0]
        write_case(self.name, self.image_in, self.beats, self.engine.unload(), meta)

        assert self.engine.error_count == self.planned_errors, (
            self.name, self.engine.error_count, self.planned_errors)
        violations = full_rate_violations(self.beats)
        assert not full_rate or not violations, (self.name, violations[:5])
        check = Engine()
        stored = read_case(self.name)
        check.count_scale = stored["meta"][1]
        check.load(stored["image_in"])
        check.run(stored["beats"])
        assert check.unload() == stored["image_out"], self.name
        print("%-10s %5d beats, %d subsets, %d phases, k = %d, %d errors, %s"
              % (self.name, len(self.beats), self.engine.subset_count, phase_count,
                 self.scale, self.engine.error_count,
                 "full rate" if not violations else "not full rate"))


def sustained():
    rng = random.Random(101)
    case = Case("sustained", 2, phantom(rng), rng)
    for subset in range(3):
        rays = []
        for angle_index in range(16):
            angle = math.pi * (3 * angle_index + subset) / 48
            for detector in sorted(rng.sample(range(4, 60), 5)):
                length = rng.uniform(0.6, 3) if rng.random() < 0.6 else rng.uniform(5, 40)
                scale = 2 ** rng.uniform(0, 16)
                weighted = geometry_ray(rng, angle, detector - 31.5, length, scale)
                rays.append(Ray.of(angle_index * 64 + detector, weighted, None))
        forward = forward_beats(case.counted(rays))

        programs = []
        for lane_voxels in transpose(rays):
            programs.append([[voxel, entries, max(2, len(entries))] for voxel, entries in lane_voxels])
        longest = max(sum(run[2] for run in program) for program in programs)
        lanes = []
        for program in programs:
            for _ in range(longest - sum(run[2] for run in program)):
                rng.choice(program)[2] += 1
            lane = []
            for voxel, entries, length in program:
                lane += voxel_run(voxel, entries, length, rng)
            lanes.append(lane)
        case.add(subset_beats(forward, backward_beats(lanes)))
    case.write(full_rate=True)


def basic():
    rng = random.Random(202)
    case = Case("basic", 0, phantom(rng), rng)
    rays = []
    for bin_index in sorted(rng.sample(range(1024), 24)):
        while True:
            weighted = geometry_ray(rng, rng.uniform(0, math.pi), rng.uniform(-24, 24),
                                    rng.uniform(6, 20), 2 ** rng.uniform(0, 16))
            ray = Ray.of(bin_index, weighted, None)
            if ray.length() >= 2:
                break
        rays.append(ray)
    forward = forward_beats(case.counted(rays), junk=rng)
    lanes = []
    for lane_voxels in transpose(rays):
        lane = []
        for voxel, entries in lane_voxels:
            lane += voxel_run(voxel, entries, max(2, len(entries)) + rng.randrange(2), rng)
        lanes.append(lane)
    case.add(subset_beats(forward, backward_beats(lanes, junk=rng)))
    case.write()


def single_beat_rays(rng, bins, words=range(256)):
    rays = []
    for bin_index in bins:
        ray = Ray(bin_index, None)
        for lane in range(4):
            if rng.random() < 0.8:
                ray.lanes[lane].append(entry(bank_voxel(rng, lane, words), spread_weight(rng)))
        rays.append(ray)
    return rays


# updates at the edge of one unit of the updater's reciprocal

# y is bits 40:16 of s x e. Where bits 15:0 lie within NEWTON_EDGE of a multiple of
# 2^16, an error of NEWTON_EDGE or more in a row of that product moves y by one unit,
# up (side 1) or down (side -1).
NEWTON_EDGE = 1 << 8


def newton_side(norm):
    exponent = norm.bit_length() - 1
    index = ((norm << (39 - exponent)) >> 32) & 0x7F
    low = seed(index) * newton_error(norm) & MASK16
    if low >= (1 << 16) - NEWTON_EDGE:
        return 1
    return -1 if low < NEWTON_EDGE else 0


def moved_update(voxel, back, norm, step):
    inverse, exponent = reciprocal(norm)
    quotient = min((back * (inverse + step)) >> (exponent + 16), (1 << 25) - 1)
    return min(MASK16, (voxel * quotient + (1 << 19)) >> 20)


# entries of a voxel whose x' moves with one unit of y on the side of its N
def newton_edge_entries(rng, value, ratios, norms, most):
    for _ in range(200000):
        norm = rng.choice(norms)
        if norm > MASK16 and most < 2:
            continue
        if norm <= MASK16 and (most < 2 or norm < 2 or rng.random() < 0.5):
            weights = [norm]
        else:
            first = rng.randrange(max(1, norm - MASK16), min(MASK16, norm - 1) + 1)
            weights = [first, norm - first]
        reads = [rng.choice(ratios) for _ in weights]
        back = sum(ratio_value * weight for (_, ratio_value), weight in zip(reads, weights))
        new = update(value, back, norm)
        moved = moved_update(value, back, norm, newton_side(norm))
        if new < MASK16 and moved not in (new, MASK16):
            return [entry(bin_index, weight) for (bin_index, _), weight in zip(reads, weights)]
    raise ValueError("no edge update for x = %d" % value)


def ratio_ray(rng, engine, bin_index, low, high):
    while True:
        ray = single_beat_rays(rng, [bin_index])[0]
        total = ray_sum(engine, ray)
        ray.count = target_count(rng, total, engine.count_scale, low, high)
        value = ratio(total, ray.count, engine.count_scale)
        if 4096 * low <= value <= min(4096 * high, MASK16 - 1):
            return ray, value


# Runs that end lane k's voxels at the given beats, each with its entries spread over it.
def scheduled_run(rng, voxels, ends):
    program = []
    previous = -1
    for (voxel, entries), end in zip(voxels, ends):
        program += voxel_run(voxel, entries, end - previous, rng)
        previous = end
    return program


def short():
    rng = random.Random(303)
    case = Case("short", 1, phantom(rng), rng)

    bins = sorted(rng.sample(range(1024), 40))
    rays = case.counted(single_beat_rays(rng, bins))
    lanes = []
    for lane in range(4):
        voxels = sorted(rng.sample(range(1024), 30))
        program = []
        for index in voxels:
            voxel = voxel_at(lane, index >> 2, index & 3)
            bin_index = rng.choice(bins) if rng.random() < 0.85 else rng.randrange(1024)
            program += voxel_run(voxel, [entry(bin_index, rng.randrange(1 << 16))])
        lanes.append(program)
    case.add(subset_beats(forward_beats(rays), backward_beats(lanes)))

    # four consecutive bank words with two-beat voxels, lane 0 first, then every lane
    bins = sorted(rng.sample(range(1024), 30))
    rays = case.counted(single_beat_rays(rng, bins))
    lanes = []
    for lane in range(4):
        program = []
        if lane == 0:
            for word in range(100, 104):
                voxel = voxel_at(lane, word, rng.randrange(4))
                program += voxel_run(voxel, [entry(rng.choice(bins), rng.randrange(1 << 16))
                                             for _ in range(2)])
        else:
            for index in sorted(rng.sample(range(80 * 4, 100 * 4), 8)):
                voxel = voxel_at(lane, index >> 2, index & 3)
                program += voxel_run(voxel, [entry(rng.choice(bins), rng.randrange(1 << 16))])
        first = 110 + 10 * lane
        for word in range(first, first + 4):
            voxel = voxel_at(lane, word, rng.randrange(4))
            program += voxel_run(voxel, [entry(rng.choice(bins), rng.randrange(1 << 16)), 0])
        lanes.append(program)
    case.add(subset_beats(forward_beats(rays), backward_beats(lanes)))

    # Each lane updates the four voxels of a word in a row, every slot first in turn. The
    # first update gives 0xffff or 0, and each later one writes the line again, with its
    # copy of the first x'. The later voxels lie at the edge of one unit of the updater's
    # reciprocal. The voxels end one lane at a time, then in the pairs 0 and 1, 2 and 3,
    # then 1 and 2, 3 and 0, so that the first voxels go to both updaters.
    engine = case.engine
    moderate = []
    large = []
    rays = []
    for bin_index in sorted(rng.sample(range(256, 512), 24)):
        ray, value = ratio_ray(rng, engine, bin_index, 1.0, 7.0)
        rays.append(ray)
        moderate.append((bin_index, value))
    for bin_index in sorted(rng.sample(range(512, 640), 8)):
        ray, value = ratio_ray(rng, engine, bin_index, 13.0, 15.9)
        rays.append(ray)
        large.append((bin_index, value))
    unwritten = range(768, 1024)
    norms = [norm for norm in range(1, 1 << 17) if newton_side(norm)]

    def middle_voxels(lane):
        return [voxel for voxel in range(4096)
                if voxel_bank(voxel) == lane and 6000 <= engine.read_voxel(voxel) < 24000]

    sections = 3
    words_per_section = 8
    group = sections * words_per_section * 4 // 3
    lanes = []
    for lane in range(4):
        candidates = [word for word in range(256)
                      if all(6000 <= engine.read_voxel(voxel_at(lane, word, slot)) < 24000
                             for slot in range(4))]
        words = sorted(rng.sample(candidates, 1 + sections * words_per_section))
        voxels = []
        if lane:
            voxel = voxel_at(lane, words[0], rng.randrange(4))
            entries = newton_edge_entries(rng, engine.read_voxel(voxel), moderate, norms, lane)
            voxels.append((voxel, entries))
        for index, word in enumerate(words[1:]):
            first = index % 4
            voxel = voxel_at(lane, word, first)
            value = engine.read_voxel(voxel)
            if index % words_per_section < 4:
                while True:
                    bin_index, ratio_value = rng.choice(large)
                    weight = rng.randrange(1, 1 << 16)
                    if update(value, ratio_value * weight, weight) == MASK16:
                        break
                voxels.append((voxel, [entry(bin_index, weight)]))
            else:
                voxels.append((voxel, [entry(rng.choice(unwritten), rng.randrange(1, 1 << 16))
                                       for _ in range(rng.randrange(1, 3))]))
            for slot in rng.sample([slot for slot in range(4) if slot != first], 3):
                voxel = voxel_at(lane, word, slot)
                entries = newton_edge_entries(rng, engine.read_voxel(voxel), moderate, norms, 2)
                voxels.append((voxel, entries))

        ends = [lane - 1] if lane else []
        ends += [4 * step + (lane + 3) % 4 + (4 if lane else 0) for step in range(group)]
        start = 4 * group + 3
        ends += [start + 2 * step + (lane >= 2) for step in range(group)]
        start += 2 * group + 1
        ends += [start + 2 * step + (lane in (0, 3)) for step in range(group)]
        lanes.append(scheduled_run(rng, voxels, ends))
    case.add(subset_beats(forward_beats(rays), backward_beats(lanes)))

    # Four phase pairs in one subset. In backprojection phase k, lane k ends the phase's
    # last voxel and the other lanes end theirs at its start, so that only bank k has an
    # update in flight at the drain. The first beat of the next forward phase reads that
    # voxel alone, and the next backprojection reads the ray's ratio.
    bins = [16 * word + rng.randrange(16) for word in sorted(rng.sample(range(32, 64), 5))]
    ray, value = ratio_ray(rng, engine, bins[0], 1.0, 4.0)
    read = entry(bins[0], 0)
    case.add(subset_beats(forward_beats([ray])))
    stale_reads = []
    for lane in range(4):
        programs = [[], [], [], []]
        for other in range(4):
            if other != lane:
                voxel = rng.choice(middle_voxels(other))
                programs[other] = voxel_run(voxel, [read | rng.randrange(1 << 14, 1 << 16)], 2)
        while True:
            voxel = rng.choice(middle_voxels(lane))
            old = engine.read_voxel(voxel)
            weight = rng.randrange(1 << 14, 1 << 16)
            new = update(old, value * weight, weight)
            if new < MASK16 and 3 * abs(new - old) >= old:
                break
        programs[lane] = voxel_run(voxel, [read | weight], 16, rng)
        case.add(backward_beats(programs))

        while True:
            ray = Ray(bins[lane + 1])
            ray.lanes[lane] = [entry(voxel, rng.randrange(1 << 14, 1 << 16))]
            ray.count = target_count(rng, ray_sum(engine, ray), case.scale, 1.0, 4.0)
            value = ratio(ray_sum(engine, ray), ray.count, case.scale)
            if 0 < value < MASK16:
                break
        stale_reads.append((len(case.beats), voxel, old))
        case.add(forward_beats([ray]))
        read = entry(ray.bin, 0)
    programs = [voxel_run(rng.choice(middle_voxels(lane)), [read | rng.randrange(1 << 14, 1 << 16)], 2)
                for lane in range(4)]
    case.add(backward_beats(programs))

    # a read of the voxel's old value must change the final image
    final = engine.unload()
    for position, voxel, old in stale_reads:
        stale = Engine()
        stale.count_scale = case.scale
        stale.load(case.image_in)
        stale.run(case.beats[:position])
        new = stale.read_voxel(voxel)
        stale.write_voxel(voxel, old)
        stale.take(case.beats[position])
        stale.write_voxel(voxel, new)
        stale.run(case.beats[position + 1:])
        assert stale.unload() != final, (position, voxel)
    case.write()


def revisit():
    rng = random.Random(404)
    case = Case("revisit", 3, phantom(rng), rng)

    bins = [b for pair in zip(range(0, 16), range(16, 32)) for b in pair]
    bins += [b for triple in zip(range(32, 40), range(48, 56), range(64, 72)) for b in triple]
    bins += [0, 17, 33, 1]
    written = sorted(set(bins))
    rays = case.counted(single_beat_rays(rng, bins))
    for ray in rays:
        ray.lanes = [lane or [entry(bank_voxel(rng, index), spread_weight(rng))]
                     for index, lane in enumerate(ray.lanes)]

    def reads(count):
        return [entry(rng.choice(written), rng.randrange(1, 1 << 16)) for _ in range(count)]

    lanes = []
    for lane in range(4):
        program = []
        for index in sorted(rng.sample(range(0, 400), 16)):
            program += voxel_run(voxel_at(lane, index >> 2, index & 3), reads(1))
        for word in range(110, 116):
            for slot in rng.sample(range(4), 4):
                program += voxel_run(voxel_at(lane, word, slot), reads(1))
        for word in range(130, 134):
            for slot in range(4):
                program += voxel_run(voxel_at(lane, word, slot), reads(2))
        lanes.append(program)
    case.add(subset_beats(forward_beats(rays), backward_beats(lanes)))

    # The second subset reads bins of the first one, which must read as zero. Its first
    # ray goes to word 0, the word that the first subset left in the stores' line.
    bins = [2, 18, 3, 19] + [b for pair in zip(range(100, 108), range(116, 124)) for b in pair]
    rays = case.counted(single_beat_rays(rng, bins))
    written = sorted(set(bins)) + list(range(4, 16)) + list(range(20, 32))
    lanes = []
    for lane in range(4):
        program = []
        for index in sorted(rng.sample(range(0, 1024), 20)):
            program += voxel_run(voxel_at(lane, index >> 2, index & 3), reads(1))
        lanes.append(program)
    case.add(subset_beats(forward_beats(rays), backward_beats(lanes)))
    case.write()


def extremes():
    rng = random.Random(505)
    image = phantom(rng)
    for voxel in range(5 * 64):
        image[voxel] = MASK16
    for voxel in range(62 * 64, 4096):
        image[voxel] = 0
    small = {lane: [voxel_at(lane, 232, slot) for slot in range(4)] for lane in range(4)}
    for lane in range(4):
        image[small[lane][0]] = 1
        image[small[lane][1]] = 8
    case = Case("extremes", 7, image, rng)

    def zero_voxels(lane):
        return [voxel_at(lane, word, slot) for word in range(248, 256) for slot in range(4)]

    rays = []
    rays.append(Ray.of(5, [(v, rng.randrange(1, 1 << 16)) for lane in range(4)
                           for v in zero_voxels(lane)[:3]], 1000))
    rays.append(Ray(6, 5000, beats=3))
    rays.append(Ray.of(8, [(bank_voxel(rng, lane, range(100, 180)), 30000) for lane in range(4)], 0))
    rays.append(Ray.of(40, [(small[0][0], 1)], MASK16))

    # counts around the rounding edge of the ratio saturation
    for bin_index in range(50, 58):
        weight = rng.randrange(32768, 1 << 16)
        total = 8 * weight
        edge = (2 * MASK16 + 1) * total // (2 << 19)
        rays.append(Ray.of(bin_index, [(small[bin_index & 3][1], weight)],
                           min(MASK16, edge + (bin_index & 3) - 1)))

    # the ray sum wraps at 2^40
    wrap = Ray(64, MASK16)
    for lane in range(4):
        ones = [v for v in range(5 * 64) if voxel_bank(v) == lane][:66]
        wrap.lanes[lane] = [entry(v, MASK16) for v in ones]
    rays.append(wrap)

    for bin_index in range(80, 88):
        weighted = [(bank_voxel(rng, lane, range(80, 200)), rng.randrange(100, 4000))
                    for lane in range(4)]
        ray = Ray.of(bin_index, weighted)
        ray.count = target_count(rng, ray_sum(case.engine, ray), 7, 6, 15)
        rays.append(ray)
    for bin_index in (100, 101, 100, 7):
        ray = Ray.of(bin_index, [(bank_voxel(rng, lane, range(80, 200)), rng.randrange(1, 1 << 16))
                                 for lane in range(4)], None)
        rays.append(ray)
    for bin_index in range(200, 216):
        weighted = [(bank_voxel(rng, lane, range(60, 200)), rng.randrange(1, 1 << 14))
                    for lane in range(4)]
        rays.append(Ray.of(bin_index, weighted, None))
    forward = forward_beats(case.counted(rays))

    def voxel(lane, word):
        return voxel_at(lane, word, rng.randrange(4))

    def reads(bins, weight=None):
        return [entry(b, rng.randrange(1, 1 << 16) if weight is None else weight) for b in bins]

    lanes = []
    for lane in range(4):
        program = []
        program += voxel_run(voxel(lane, 2), reads([40, 40]))
        program += voxel_run(voxel(lane, 4), reads([40], 0x8000))
        program += voxel_run(voxel(lane, 30), [], 3)
        program += voxel_run(voxel(lane, 31), reads([200, 201], 0))
        program += voxel_run(voxel(lane, 90), reads([41, 900, 47]))
        program += voxel_run(voxel(lane, 91), reads([5, 6, 8]))
        program += voxel_run(voxel(lane, 100), reads([80, 81, 82]))
        program += voxel_run(voxel(lane, 101), reads([83, 84, 85, 86, 87]))
        program += voxel_run(voxel(lane, 120), reads(range(50, 58)))
        program += voxel_run(voxel(lane, 121), reads([100, 101, 7, 64]))
        program += voxel_run(voxel(lane, 130), reads(range(200, 216)), 5, rng)
        lanes.append(program)

    # lane 0 wraps B at 2^40, lane 1 stops one entry short of it
    lanes[0] += voxel_run(voxel(0, 140), reads([40] * 257, MASK16))
    lanes[1] += voxel_run(voxel(1, 140), reads([40] * 256, MASK16))
    for lane in (2, 3):
        for word in range(140, 240, 2):
            lanes[lane] += voxel_run(voxel(lane, word), reads(rng.sample(range(200, 216), 3)), 5, rng)
    case.add(subset_beats(forward, backward_beats(lanes)))

    # two forward and two backprojection phases in one subset
    first = [Ray.of(b, [(bank_voxel(rng, lane, range(80, 200)), rng.randrange(1, 1 << 14))
                        for lane in range(4)], None) for b in (33, 300)]
    second = [Ray.of(b, [(bank_voxel(rng, lane, range(80, 200)), rng.randrange(1, 1 << 14))
                         for lane in range(4)], None) for b in (301, 34)]
    backward = [[], [], [], []]
    for lane in range(4):
        backward[lane] = (voxel_run(voxel(lane, 20), reads([40, 33]))
                          + voxel_run(voxel(lane, 21), reads([5, 300]))
                          + voxel_run(voxel(lane, 22), reads([40, 5])))
    again = [[], [], [], []]
    for lane in range(4):
        again[lane] = (voxel_run(voxel(lane, 10), reads([300, 33]))
                       + voxel_run(voxel(lane, 11), reads([301, 34, 41])))
    beats = forward_beats(case.counted(first))
    case.add(subset_beats(beats))
    case.add(backward_beats(backward))
    case.add(forward_beats(case.counted(second)))
    case.add(backward_beats(again))

    # a subset that starts in backprojection reads only zeros
    lanes = [voxel_run(voxel(lane, 60), reads([33, 300])) + voxel_run(voxel(lane, 61), [], 2)
             for lane in range(4)]
    case.add(subset_beats(backward_beats(lanes)))

    # ratios whose rounding turns on bits 0 to 7 of the reciprocal
    rays = []
    for index, (bit, sign) in enumerate((bit, sign) for bit in range(1, 9) for sign in (1, -1)):
        rays.append(newton_edge_ray(rng, case.engine, 600 + index, index & 3, bit, sign))
    lanes = [[], [], [], []]
    for index, ray in enumerate(rays):
        lane = (index + 1) & 3
        target = edge_target(case.engine, lane, lanes[lane], ray)
        lanes[lane] += voxel_run(target, [entry(ray.bin, 0x8000)], 2)
    case.add(subset_beats(forward_beats(rays), backward_beats(lanes)))
    case.write()


def errors():
    rng = random.Random(606)
    case = Case("errors", 1, phantom(rng), rng)

    def good(lane, words=range(60, 200)):
        return entry(bank_voxel(rng, lane, words), rng.randrange(1, 1 << 14))

    def wrong(lane):
        return entry(bank_voxel(rng, (lane + 1 + rng.randrange(3)) & 3), rng.randrange(1, 1 << 14))

    rays = []
    ray = Ray(10, None)
    ray.lanes = [[good(0), good(0) | 1 << 29, good(0)],
                 [good(1), good(1) | 2 << 29],
                 [good(2), good(2) & ~(1 << 28) | 4 << 29, good(2)],
                 [good(3)]]
    rays.append(ray)
    ray = Ray(11, None)
    ray.lanes = [[wrong(0), good(0)],
                 [good(1), wrong(1) | 4 << 29],
                 [wrong(2) & ~(1 << 28), good(2)],
                 [good(3), good(3)]]
    rays.append(ray)
    ray = Ray(12, 1000)
    ray.lanes = [[wrong(0)], [good(1) | 1 << 29], [wrong(2) | 2 << 29], [0]]
    rays.append(ray)
    ray = Ray(13, None)
    ray.lanes = [[good(0) | 7 << 29, good(0)], [good(1)], [good(2)], [good(3)]]
    rays.append(ray)
    case.planned_errors += 2 + 2 + 3 + 1
    for bin_index in range(14, 30):
        ray = Ray(bin_index, None)
        ray.lanes = [[good(lane) for _ in range(rng.randrange(1, 3))] for lane in range(4)]
        rays.append(ray)
    forward = forward_beats(case.counted(rays))

    def read(bin_index=None):
        return entry(rng.randrange(10, 30) if bin_index is None else bin_index,
                     rng.randrange(1, 1 << 16))

    def vox(lane, word):
        return voxel_at(lane, word, rng.randrange(4))

    def other_bank(lane, word):
        return voxel_at((lane + 1 + rng.randrange(3)) & 3, word, rng.randrange(4))

    lanes = [[], [], [], []]
    lanes[0] += voxel_run(vox(0, 10), [read(), read(), read()])
    lanes[0] += voxel_run(vox(0, 12), [read(), read() | 1 << 29, read()])
    lanes[0] += voxel_run(vox(0, 20), [read() | 1 << 26, read()])
    lanes[0] += voxel_run(vox(0, 21), [read() | 2 << 26, read() | 3 << 26,
                                       read() & ~(1 << 28) | 2 << 26])
    case.planned_errors += 1 + 1 + 2

    slots = rng.sample(range(4), 2)
    lanes[1] += voxel_run(vox(1, 30), [read(), read()])
    lanes[1] += voxel_run(other_bank(1, 31), [0])
    lanes[1] += voxel_run(other_bank(1, 31), [read() | 1 << 29], last=False)
    lanes[1] += voxel_run(voxel_at(1, 31, slots[0]), [read(), read()])
    lanes[1] += voxel_run(vox(1, 25), [read()])
    lanes[1] += voxel_run(vox(1, 26), [read(), read() | 1 << 27])
    lanes[1] += voxel_run(voxel_at(1, 31, slots[1]), [read(), read()])
    lanes[1] += voxel_run(vox(1, 40), [read(), read()])
    case.planned_errors += 1 + 1 + 1 + 2

    middle = vox(2, 50)
    lanes[2] += voxel_run(middle, [read(), read(), read()])
    lanes[2][1] = (other_bank(2, 50), lanes[2][1][1], 0)
    late = vox(2, 60)
    lanes[2] += voxel_run(late, [read(), read(), read()])
    lanes[2][4] = (vox(2, 40), lanes[2][4][1], 0)
    lanes[2] += voxel_run(vox(2, 61), [read(), 0])
    case.planned_errors += 1 + 1

    lanes[3] += voxel_run(vox(3, 5), [read(), read()])
    lanes[3] += voxel_run(other_bank(3, 6), [0, 0], last=False)
    lanes[3] += voxel_run(vox(3, 7), [read(), read(900)])
    lanes[3] += voxel_run(other_bank(3, 8), [read() | 1 << 26])
    lanes[3] += voxel_run(vox(3, 9), [read(), read()], last=False)
    case.planned_errors += 2 + 1

    case.add(subset_beats(forward, backward_beats(lanes)))

    # the word order restarts with the next phase
    rays = [Ray(bin_index, None, [[good(lane)] for lane in range(4)]) for bin_index in (500, 501)]
    rays[1].lanes[3][0] |= 2 << 29
    case.planned_errors += 1
    lanes = [voxel_run(vox(lane, 0), [read(500), read(501)]) for lane in range(4)]
    lanes[0] += voxel_run(voxel_at(0, 1, 0), [read(501) | 1 << 27, 0])
    case.planned_errors += 1
    case.add(subset_beats(forward_beats(case.counted(rays)), backward_beats(lanes)))

    # a header error on the first beat of a backprojection phase, after open runs and high words
    rays = [Ray(bin_index, None, [[good(lane)] for lane in range(4)]) for bin_index in (520, 521)]
    lanes = [voxel_run(vox(0, 200), [read(520), read(521)]),
             voxel_run(vox(1, 150), [read(520), read(521)], last=False),
             voxel_run(vox(2, 180), [read(521), read(520)]),
             voxel_run(vox(3, 90), [read(520)], 2)]
    case.add(subset_beats(forward_beats(case.counted(rays)), backward_beats(lanes)))
    case.add(forward_beats(case.counted([Ray(522, None, [[good(lane)] for lane in range(4)])])))
    revisited = [program[0][0] for program in lanes]
    lanes = [[(other_bank(0, 7), read(522), 0)] + voxel_run(vox(0, 5), [read(520), read(522)]),
             [(other_bank(1, 150), 0, 0)] + voxel_run(revisited[1], [read(521), read(522)]),
             [(other_bank(2, 180), read(520) | 1 << 29, 0)] + voxel_run(revisited[2], [read(522)], 2),
             [(other_bank(3, 100), read(521), 0)] + voxel_run(revisited[3], [read(521), read(520)])]
    case.planned_errors += 4
    case.add(backward_beats(lanes))
    case.write()


def pressure():
    rng = random.Random(707)
    case = Case("pressure", 4, phantom(rng), rng)

    def reads(count):
        return [entry(rng.choice(bins), rng.randrange(1, 1 << 16)) for _ in range(count)]

    # One run per ratio word, so only the backprojection leaves the full-rate rules. The
    # fast lanes end a one-beat voxel in a new bank word on every beat, which leaves two
    # or more dirty lines at once in their banks.
    def lane_pair_subset(fast, slow):
        rays = case.counted(single_beat_rays(rng, bins))
        for ray in rays:
            ray.lanes = [lane or [entry(bank_voxel(rng, index), spread_weight(rng))]
                         for index, lane in enumerate(ray.lanes)]
        forward = forward_beats(rays)
        lanes = [[], [], [], []]
        for lane, first in zip(fast, (0, 100)):
            for word in range(first, first + 64):
                lanes[lane] += voxel_run(voxel_at(lane, word, rng.randrange(4)), reads(1))
        for lane in slow:
            for word in range(40, 104, 2):
                lanes[lane] += voxel_run(voxel_at(lane, word, rng.randrange(4)), reads(2))
        case.add(subset_beats(forward, backward_beats(lanes)))

    bins = sorted(rng.sample(range(256, 512), 24))
    lane_pair_subset((0, 1), (2, 3))

    # every lane at one voxel a beat
    bins = sorted(rng.sample(range(512, 768), 24))
    rays = case.counted(single_beat_rays(rng, bins))
    lanes = []
    for lane in range(4):
        program = []
        for word in range(130, 194):
            program += voxel_run(voxel_at(lane, word, rng.randrange(4)), reads(1))
        lanes.append(program)
    case.add(subset_beats(forward_beats(rays), backward_beats(lanes)))

    # A full-rate subset. Sixteen single-beat rays per ratio word bring one ratio a cycle
    # into the word held in the stores' line. Lane 0 then updates all four voxels of 64
    # bank words, slot 3 first, so every image line is written again after its slot 3
    # update. The words lie inside the phantom and clear of its empty disc,
    # and the other lanes end voxels every two or three beats to vary the updater.
    bins = list(range(768, 896))
    rays = case.counted(single_beat_rays(rng, bins))
    lanes = [[], [], [], []]
    for word in [4 * row + group for row in list(range(12, 32)) + list(range(44, 56)) for group in (1, 2)]:
        for slot in [3] + rng.sample(range(3), 3):
            lanes[0] += voxel_run(voxel_at(0, word, slot), reads(2))
    for lane in (1, 2, 3):
        for index in sorted(rng.sample(range(64 * 4, 128 * 4), 180)):
            lanes[lane] += voxel_run(voxel_at(lane, index >> 2, index & 3), reads(rng.randrange(2, 4)))
    case.add(subset_beats(forward_beats(rays), backward_beats(lanes)))

    # lanes 2 and 3 as fast lanes
    bins = sorted(rng.sample(range(256), 24))
    lane_pair_subset((2, 3), (0, 1))
    case.write()


def midphase():
    rng = random.Random(808)
    case = Case("midphase", 2, phantom(rng), rng)
    loaded = raster(phantom(rng)[::-1])

    # long rays, so that a command lands inside one while the ratio before it is written
    bins = sorted(rng.sample(range(1024), 6))
    rays = []
    for bin_index in bins:
        ray = Ray(bin_index, None)
        length = rng.randrange(12, 17)
        for lane in range(4):
            ray.lanes[lane] = [entry(bank_voxel(rng, lane), spread_weight(rng))
                               if rng.random() < 0.85 else 0 for _ in range(length)]
        rays.append(ray)
    forward = forward_beats(case.counted(rays))

    # Lanes 0 and 1 end a two-beat voxel on alternate beats, so an update is always in
    # flight, and lanes 2 and 3 keep voxels of 5 and 9 beats open across a command.
    length = 80
    lanes = []
    for lane, run, first in ((0, 2, 2), (1, 2, 1), (2, 5, 5), (3, 9, 9)):
        runs = [first] + [run] * ((length - first) // run)
        places = sorted(rng.sample(range(1024), len(runs)))
        program = []
        for place, beats in zip(places, runs):
            reads = [entry(rng.choice(bins), rng.randrange(1, 1 << 16))
                     for _ in range(rng.randrange(1, beats + 1))]
            program += voxel_run(voxel_at(lane, place >> 2, place & 3), reads, beats, rng)
        lanes.append(program)
    backward = backward_beats(lanes)
    case.add(subset_beats(forward, backward))
    case.write(full_rate=True)
    write_split_tables(case, loaded, len(forward))


def run_split(image_in, beats, split, scale, loaded=None):
    engine = Engine()
    engine.count_scale = scale
    engine.load(image_in)
    engine.run(beats[:split])
    unloaded = engine.unload()
    if loaded is not None:
        engine.load(loaded)
    engine.run(beats[split:])
    engine.finish()
    return unloaded, engine.unload()


def voxel_values(words, voxels):
    return [(words[voxel >> 2] >> (16 * (voxel & 3))) & MASK16 for voxel in voxels]


def with_voxels(words, voxels, source):
    words = list(words)
    for voxel, value in zip(voxels, voxel_values(source, voxels)):
        shift = 16 * (voxel & 3)
        words[voxel >> 2] = words[voxel >> 2] & ~(MASK16 << shift) | value << shift
    return words


# A load or unload taken after `split` beats. The testbench builds the backprojection's
# outcomes from image_out and load_out by the beat that ends each voxel, which is checked
# here against the model for every split, and reads a forward split from the table.
def write_split_tables(case, loaded, first_back):
    beats, scale = case.beats, case.scale
    ends = [(position, beat.header(lane)) for position, beat in enumerate(beats)
            for lane in range(4) if beat.phase and (beat.vox_last >> lane) & 1]
    voxels = [voxel for _, voxel in ends]
    assert len(set(voxels)) == len(voxels)
    image_out = case.engine.unload()
    load_out = run_split(case.image_in, beats, first_back, scale, loaded)[1]

    table = []
    for split in range(first_back + 1):
        unloaded, final = run_split(case.image_in, beats, split, scale)
        assert unloaded == case.image_in and final == image_out, split
        final = run_split(case.image_in, beats, split, scale, loaded)[1]
        assert final == with_voxels(loaded, voxels, final)
        table += [voxel << 16 | value for voxel, value in zip(voxels, voxel_values(final, voxels))]
    for split in range(first_back, len(beats) + 1):
        done = [voxel for position, voxel in ends if position < split]
        later = [voxel for position, voxel in ends if position >= split]
        unloaded, final = run_split(case.image_in, beats, split, scale)
        assert unloaded == with_voxels(case.image_in, done, image_out) and final == image_out, split
        final = run_split(case.image_in, beats, split, scale, loaded)[1]
        assert final == with_voxels(loaded, later, load_out), split

    folder = CASES / case.name
    write_hex(folder / "load_image.hex", loaded, 16)
    write_hex(folder / "load_out.hex", load_out, 16)
    write_hex(folder / "forward_load.hex", table, 8)
    print("%-10s %d voxels updated, forward load table of %d splits"
          % (case.name, len(voxels), first_back + 1))


def main():
    sustained()
    basic()
    extremes()
    errors()
    revisit()
    short()
    pressure()
    midphase()


if __name__ == "__main__":
    main()
