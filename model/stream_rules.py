from osem_model import voxel_word

VOXEL_SPACING = 2


def phases(beats):
    spans = []
    for position, beat in enumerate(beats):
        if not spans or beat.subset_first or beat.phase != beats[position - 1].phase:
            spans.append([position, position + 1, beat.phase, beat.subset_first])
        else:
            spans[-1][1] = position + 1
    return spans


def full_rate_violations(beats):
    found = []
    written = set()
    current = None
    for start, end, phase, first in phases(beats):
        if first:
            written = set()
            current = None
        if phase == 0:
            for position in range(start, end):
                beat = beats[position]
                if not beat.ray_last:
                    continue
                word = beat.ray_bin >> 4
                if word != current and word in written:
                    found.append("beat %d revisits ratio word %d" % (position, word))
                written.add(word)
                current = word
            continue
        for lane in range(4):
            previous = None
            floor = -1
            for position in range(start, end):
                beat = beats[position]
                word = voxel_word(beat.header(lane))
                if word < floor:
                    found.append("beat %d lane %d descends to word %d" % (position, lane, word))
                floor = max(floor, word)
                if not (beat.vox_last >> lane) & 1:
                    continue
                if previous is not None and position - previous < VOXEL_SPACING:
                    found.append("beat %d lane %d ends a voxel %d beat after the last"
                                 % (position, lane, position - previous))
                previous = position
    return found
