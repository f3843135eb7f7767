"""IREC reference model"""

from functools import lru_cache


# Saturation

def sat(value, low, high):
    return low if value < low else high if value > high else value


def sat12(value):
    return sat(value, -2048, 2047)


def sat10(value):
    return sat(value, -512, 511)


# Macroblock and link

class Macroblock:
    def __init__(self, mquant=1, halfqp=0, nonuniform=0, intra=0, fieldtx=0,
                 acpred=0, overlap=0, pic_start=0, pic_last=0, ttblk=None,
                 blocks=None, splits=None):
        self.mquant = mquant
        self.halfqp = halfqp
        self.nonuniform = nonuniform
        self.intra = intra
        self.fieldtx = fieldtx
        self.acpred = acpred
        self.overlap = overlap
        self.pic_start = pic_start
        self.pic_last = pic_last
        self.ttblk = list(ttblk) if ttblk is not None else [0] * 6
        self.blocks = ([list(block) for block in blocks] if blocks is not None
                       else [[] for _ in range(6)])
        self.splits = ([None if split is None else list(split)
                        for split in splits] if splits is not None
                       else [None] * 6)

    def __repr__(self):
        flags = ["halfqp", "nonuniform", "intra", "fieldtx", "acpred",
                 "overlap", "pic_start", "pic_last"]
        text = [f"mquant={self.mquant}"]
        text += [f"{name}=1" for name in flags if getattr(self, name)]
        text.append(f"ttblk={self.ttblk}")
        text.append(f"coded={[len(block) for block in self.blocks]}")
        return "Macroblock(" + ", ".join(text) + ")"


def check_macroblock(mb):
    if not 0 <= mb.mquant <= 31:
        raise ValueError(f"MQUANT {mb.mquant} out of range")
    if len(mb.ttblk) != 6 or any(t not in (0, 1, 2, 3) for t in mb.ttblk):
        raise ValueError(f"bad TTBLK {mb.ttblk}")
    if len(mb.blocks) != 6:
        raise ValueError("a macroblock has six blocks")
    for number, block in enumerate(mb.blocks):
        last = -1
        for position, level in block:
            if not last < position <= 63:
                raise ValueError(f"block {number}: positions must rise "
                                 f"strictly within 0 to 63")
            if not -2048 <= level <= 2047:
                raise ValueError(f"block {number}: level {level} out of range")
            last = position


def header_word(mb):
    word = mb.mquant & 31
    flags = [mb.halfqp, mb.nonuniform, mb.intra, mb.fieldtx, mb.acpred,
             mb.overlap, mb.pic_start, mb.pic_last]
    for bit, flag in enumerate(flags, start=5):
        word |= (1 if flag else 0) << bit
    for block, ttype in enumerate(mb.ttblk):
        word |= (ttype & 3) << (16 + 2 * block)
    return word


def parse_header(word):
    """Macroblock with the fields of a header word and no coefficients."""
    flags = [(word >> bit) & 1 for bit in range(5, 13)]
    return Macroblock(word & 31, *flags,
                      ttblk=[(word >> (16 + 2 * b)) & 3 for b in range(6)])


def slot_word(position, level):
    return ((level & 0xFFF) << 6) | (position & 63)


def default_split(count):
    """Slots of each beat of a block: pairs, then a single if one is left."""
    return [2] * (count // 2) + [1] * (count % 2) or [0]


def check_split(split, count):
    if not split or any(slots not in (0, 1, 2) for slots in split):
        raise ValueError(f"bad beat split {split}")
    if sum(split) != count:
        raise ValueError(f"beat split {split} does not carry {count} "
                         f"coefficients")


def link_beats(mb):
    """Beats of a macroblock, each block split as mb.splits gives or in pairs.

    A split lists the slot count of every beat of the block, so a 0 is an
    empty beat. The output of the unit does not depend on the split.
    """
    check_macroblock(mb)
    beats = []
    for number, block in enumerate(mb.blocks):
        split = mb.splits[number]
        if split is None:
            split = default_split(len(block))
        check_split(split, len(block))
        first = 0
        for index, slots in enumerate(split):
            data = 0
            for slot, (position, level) in enumerate(
                    block[first:first + slots]):
                data |= slot_word(position, level) << (18 * slot)
            first += slots
            beats.append({
                "slots": slots,
                "data": data,
                "block": number,
                "block_end": int(index == len(split) - 1),
                "mb_start": int(not beats),
                "header": 0 if beats else header_word(mb),
            })
    return beats


# Quantizer

def quantizer(mquant):
    return mquant if mquant else 1


def ac_step(m, h):
    return 2 * m + (1 if h else 0)


def ac_rescale_step(m, h):
    return ac_step(m, h) - 1


def dc_step(m):
    if m <= 2:
        return 2 * m
    if m <= 4:
        return 8
    return m // 2 + 6


def reciprocal(step):
    return (262144 + step // 2) // step


def rescale(value, neighbor_step, current_step):
    if neighbor_step == current_step:
        return value
    product = value * neighbor_step * reciprocal(current_step)
    return sat12((product + 131072) >> 18)


def dequantize(level, m, h, nonuniform):
    if level == 0:
        return 0
    value = level * ac_step(m, h)
    if nonuniform:
        value += m if level > 0 else -m
    return sat12(value)


def dequantize_block(levels, m, h, nonuniform, intra):
    """Dequantize an 8x8 raster of levels, the intra DC by its own step."""
    block = [[dequantize(level, m, h, nonuniform) for level in row]
             for row in levels]
    if intra:
        block[0][0] = sat12(levels[0][0] * dc_step(m))
    return block


# Scan orders

@lru_cache(maxsize=None)
def scan_order(order, width, height):
    """Raster place (row, column) of every scan position."""
    if order == "horizontal":
        return tuple((n // width, n % width) for n in range(width * height))
    if order == "vertical":
        return tuple((n % height, n // height) for n in range(width * height))
    if order == "field":
        return tuple((column, row)
                     for row, column in scan_order("frame", height, width))
    if order != "frame":
        raise ValueError(f"unknown scan order {order}")
    places = []
    for diagonal in range(width + height - 1):
        low = max(0, diagonal - width + 1)
        high = min(diagonal, height - 1)
        if diagonal % 2:
            rows = range(low, high + 1)
        else:
            rows = range(high, low - 1, -1)
        places += [(row, diagonal - row) for row in rows]
    return tuple(places)


TRANSFORM_SIZES = {0: (8, 8), 1: (8, 4), 2: (4, 8), 3: (4, 4)}


def sub_blocks(ttype):
    """Width, height and raster origin of every sub-block of a type."""
    width, height = TRANSFORM_SIZES[ttype]
    across = 8 // width
    count = 64 // (width * height)
    origins = [((s // across) * height, (s % across) * width)
               for s in range(count)]
    return width, height, origins


def inverse_scan(pairs, order, ttype=0):
    """Place (position, level) pairs into an 8x8 raster."""
    width, height, origins = sub_blocks(ttype)
    size = width * height
    span = 64 // len(origins)
    places = scan_order(order, width, height)
    raster = [[0] * 8 for _ in range(8)]
    for position, level in pairs:
        top, left = origins[position // span]
        index = position % span
        if index < size:
            row, column = places[index]
            raster[top + row][left + column] = level
    return raster


def block_order(mb, block, direction):
    luma_field = bool(mb.fieldtx) and block < 4
    if not mb.intra:
        return "field" if luma_field else "frame"
    if mb.acpred:
        return "horizontal" if direction == "top" else "vertical"
    return "field" if luma_field else "frame"


# Prediction

class BlockState:
    """What an intra block leaves for its neighbors."""

    def __init__(self, dc, first_row, first_column, m, h):
        self.dc = dc
        self.first_row = first_row
        self.first_column = first_column
        self.m = m
        self.h = h

    def __repr__(self):
        return (f"BlockState(dc={self.dc}, first_row={self.first_row}, "
                f"first_column={self.first_column}, m={self.m}, h={self.h})")


# Neighbors A (top), B (top left) and C (left) of each block
NEIGHBORS = [
    (("above", 2), ("above_left", 3), ("left", 1)),
    (("above", 3), ("above", 2), ("own", 0)),
    (("own", 0), ("left", 1), ("left", 3)),
    (("own", 1), ("own", 0), ("own", 2)),
    (("above", 4), ("above_left", 4), ("left", 4)),
    (("above", 5), ("above_left", 5), ("left", 5)),
]


def prediction_direction(dc_top, dc_corner, dc_left, top_available,
                         left_available):
    if top_available and left_available:
        if abs(dc_top - dc_corner) <= abs(dc_corner - dc_left):
            return "left"
        return "top"
    return "top" if top_available else "left"


def predict_macroblock(mb, left=None, above=None, above_left=None):
    """Inverse scan and DC/AC prediction of one macroblock.

    left, above and above_left are the neighbor macroblocks' states (lists of
    six BlockState) or None where unavailable. Returns the six 8x8 rasters of
    reconstructed quantized levels, the six directions ("top", "left", or
    None for inter) and the macroblock's own state (None for inter).
    """
    if not mb.intra:
        levels = [inverse_scan(mb.blocks[b], block_order(mb, b, None),
                               mb.ttblk[b]) for b in range(6)]
        return levels, [None] * 6, None

    m = quantizer(mb.mquant)
    h = 1 if mb.halfqp else 0
    step = ac_rescale_step(m, h)
    dcstep = dc_step(m)
    own = []
    sources = {"left": left, "above": above, "above_left": above_left,
               "own": own}
    levels = []
    directions = []
    for b in range(6):

        # Fetch and rescale neighbor DC
        neighbors = []
        for source, number in NEIGHBORS[b]:
            states = sources[source]
            neighbors.append(states[number] if states else None)
        top, corner, side = neighbors
        dc = [rescale(n.dc, dc_step(n.m), dcstep) if n else 0
              for n in neighbors]

        # Choose direction and order
        direction = prediction_direction(dc[0], dc[1], dc[2],
                                         top is not None, side is not None)
        raster = inverse_scan(mb.blocks[b], block_order(mb, b, direction))

        # Add DC predictor
        raster[0][0] = sat12(raster[0][0] + (dc[0] if direction == "top"
                                             else dc[2]))

        # Add AC predictor
        if mb.acpred and direction == "top" and top:
            neighbor_step = ac_rescale_step(top.m, top.h)
            for j in range(1, 8):
                value = rescale(top.first_row[j - 1], neighbor_step, step)
                raster[0][j] = sat12(raster[0][j] + value)
        if mb.acpred and direction == "left" and side:
            neighbor_step = ac_rescale_step(side.m, side.h)
            for i in range(1, 8):
                value = rescale(side.first_column[i - 1], neighbor_step, step)
                raster[i][0] = sat12(raster[i][0] + value)

        own.append(BlockState(raster[0][0], raster[0][1:],
                              [raster[i][0] for i in range(1, 8)], m, h))
        levels.append(raster)
        directions.append(direction)
    return levels, directions, own


# Inverse transform

T8 = [
    [12, 12, 12, 12, 12, 12, 12, 12],
    [16, 15, 9, 4, -4, -9, -15, -16],
    [16, 6, -6, -16, -16, -6, 6, 16],
    [15, -4, -16, -9, 9, 16, 4, -15],
    [12, -12, -12, 12, 12, -12, -12, 12],
    [9, -16, 4, 15, -15, -4, 16, -9],
    [6, -16, 16, -6, -6, 16, -16, 6],
    [4, -9, 15, -16, 16, -15, 9, -4],
]

T4 = [
    [17, 17, 17, 17],
    [22, 10, -10, -22],
    [17, -17, -17, 17],
    [10, -22, 22, -10],
]

MATRICES = {8: T8, 4: T4}


def row_pass(rows, width):
    """E = (D * TW + 4) >> 3 over rows of width samples."""
    matrix = MATRICES[width]
    columns = [[matrix[k][j] for k in range(width)] for j in range(width)]
    result = []
    for row in rows:
        pairs = [(value, k) for k, value in enumerate(row) if value]
        result.append([(sum(value * basis[k] for value, k in pairs) + 4) >> 3
                       for basis in columns])
    return result


def column_pass(rows, height):
    """R = sat10((TH' * E + c + 64) >> 7) over height rows."""
    matrix = MATRICES[height]
    width = len(rows[0])
    result = [[0] * width for _ in range(height)]
    for j in range(width):
        column = [rows[k][j] for k in range(height)]
        for i in range(height):
            bias = 65 if height == 8 and i >= 4 else 64
            total = sum(matrix[k][i] * column[k] for k in range(height))
            result[i][j] = sat10((total + bias) >> 7)
    return result


def inverse_transform(block, ttype=0):
    """Transform an 8x8 raster of coefficients into 8x8 samples."""
    width, height, origins = sub_blocks(ttype)
    samples = [[0] * 8 for _ in range(8)]
    for top, left in origins:
        rows = [block[top + i][left:left + width] for i in range(height)]
        result = column_pass(row_pass(rows, width), height)
        for i in range(height):
            samples[top + i][left:left + width] = result[i]
    return samples


# Overlap smoothing

def overlap_filter(a, b, c, d, k):
    """Smooth four samples a, b | c, d across an edge at place k."""
    r1, r2 = (4, 3) if k % 2 == 0 else (3, 4)
    return (sat10((7 * a + d + r1) >> 3),
            sat10((-a + 7 * b + c + d + r2) >> 3),
            sat10((a + b + 7 * c - d + r1) >> 3),
            sat10((a + 7 * d + r2) >> 3))


def reassemble_fields(blocks, fieldtx):
    """Picture lines of six 8x8 blocks: luma 16x16, Cb 8x8 and Cr 8x8."""
    luma = [[0] * 16 for _ in range(16)]
    for b in range(4):
        left = 8 * (b % 2)
        for i in range(8):
            line = 2 * i + b // 2 if fieldtx else 8 * (b // 2) + i
            luma[line][left:left + 8] = blocks[b][i]
    cb = [list(row) for row in blocks[4]]
    cr = [list(row) for row in blocks[5]]
    return luma, cb, cr


class Reconstructed:
    """One macroblock of a picture, its lines before the offset of 128."""

    def __init__(self, row, column, intra, fieldtx, smoothable, directions,
                 coefficients, samples):
        self.row = row
        self.column = column
        self.intra = intra
        self.fieldtx = fieldtx
        self.smoothable = smoothable
        self.directions = directions
        self.coefficients = coefficients
        self.samples = samples
        self.planes = reassemble_fields(samples, fieldtx)


def smooth_inner_vertical(line, first, k):
    line[first:first + 4] = overlap_filter(*line[first:first + 4], k)


def smooth_inner_horizontal(lines, first, k):
    values = overlap_filter(*(lines[first + i][k] for i in range(4)), k)
    for i in range(4):
        lines[first + i][k] = values[i]


def smooth_edge_vertical(west, east, k):
    a, b, c, d = overlap_filter(west[-2], west[-1], east[0], east[1], k)
    west[-2], west[-1], east[0], east[1] = a, b, c, d


def smooth_edge_horizontal(north, south, k):
    a, b, c, d = overlap_filter(north[-2][k], north[-1][k],
                                south[0][k], south[1][k], k)
    north[-2][k], north[-1][k], south[0][k], south[1][k] = a, b, c, d


def smooth_vertical_edges(mb, west):
    """Smooth the inner vertical edge of mb and its edge with west."""
    if not mb.smoothable:
        return
    luma = mb.planes[0]
    for k in range(16):
        smooth_inner_vertical(luma[k], 6, k)
    if west is not None and west.smoothable:
        for plane, west_plane in zip(mb.planes, west.planes):
            for k in range(len(plane)):
                smooth_edge_vertical(west_plane[k], plane[k], k)


def smooth_horizontal_edges(mb, north, hsmooth):
    """Smooth the inner horizontal edge of mb and its edge with north.

    Both must have taken every vertical edge already.
    """
    if not hsmooth or not mb.smoothable or mb.fieldtx:
        return
    luma = mb.planes[0]
    for k in range(16):
        smooth_inner_horizontal(luma, 6, k)
    if north is not None and north.smoothable and not north.fieldtx:
        for plane, north_plane in zip(mb.planes, north.planes):
            for k in range(len(plane[0])):
                smooth_edge_horizontal(north_plane, plane, k)


# Output beats

def line_tag(column, half, line, component, intra, held):
    return ((column & 127) | (half & 1) << 7 | (line & 15) << 8
            | (component & 3) << 12 | (1 if intra else 0) << 14
            | (1 if held else 0) << 15)


def pack_fields(values, bits):
    """Pack values into one integer, value k at bits bits*k and up."""
    mask = (1 << bits) - 1
    data = 0
    for k, value in enumerate(values):
        data |= (value & mask) << (bits * k)
    return data


def unpack_fields(data, bits, count, signed=True):
    mask = (1 << bits) - 1
    values = [(data >> (bits * k)) & mask for k in range(count)]
    if signed:
        values = [v - (1 << bits) if v >> (bits - 1) else v for v in values]
    return values


def pack_samples(samples, intra):
    """Pack eight samples, intra ones offset by 128 and clamped to 0 to 255."""
    if intra:
        samples = [sat(value + 128, 0, 255) for value in samples]
    return pack_fields(samples, 10)


def line_beats(mb, lines, held):
    """Beats of the given (component, line) pairs of one macroblock."""
    beats = []
    for component, line in lines:
        samples = mb.planes[component][line]
        for half in range(len(samples) // 8):
            tag = line_tag(mb.column, half, line, component, mb.intra, held)
            beats.append((pack_samples(samples[8 * half:8 * half + 8],
                                       mb.intra), tag))
    return beats


HELD_LINES = [(0, 14), (0, 15), (1, 6), (1, 7), (2, 6), (2, 7)]
OWN_LINES = ([(0, line) for line in range(14)]
             + [(1, line) for line in range(6)]
             + [(2, line) for line in range(6)])


# Macroblock reconstruction

def reconstruct_macroblock(mb, row, column, left, above, above_left,
                           overlap_en):
    """Reconstruct one macroblock; returns (Reconstructed, state)."""
    levels, directions, state = predict_macroblock(mb, left, above,
                                                   above_left)
    m = quantizer(mb.mquant)
    coefficients = []
    samples = []
    for b in range(6):
        ttype = 0 if mb.intra else mb.ttblk[b]
        block = dequantize_block(levels[b], m, mb.halfqp, mb.nonuniform,
                                 mb.intra)
        coefficients.append(block)
        samples.append(inverse_transform(block, ttype))
    smoothable = bool(mb.intra and mb.overlap and overlap_en)
    result = Reconstructed(row, column, bool(mb.intra), bool(mb.fieldtx),
                           smoothable, directions, coefficients, samples)
    return result, state


# Picture stream

class Picture:
    """One picture in progress, holding its last two macroblock rows."""

    def __init__(self, settings):
        width = settings.get("width", 1920)
        if width % 16 or not 16 <= width <= 2048:
            raise ValueError(f"picture width {width} is not a multiple of "
                             f"16 from 16 to 2048")
        self.columns = width // 16
        self.overlap_en = bool(settings.get("overlap_en", 1))
        self.hsmooth = bool(settings.get("hsmooth", 0))
        self.count = 0
        self.last = None
        self.macroblocks = {}
        self.states = {}

    def add(self, mb):
        """Take the next macroblock and return the beats it completes."""
        row, column = divmod(self.count, self.columns)
        left = self.states.get((row, column - 1))
        above = self.states.get((row - 1, column))
        above_left = self.states.get((row - 1, column - 1))
        result, state = reconstruct_macroblock(mb, row, column, left, above,
                                               above_left, self.overlap_en)
        self.states[(row, column)] = state
        self.macroblocks[(row, column)] = result
        self.count += 1
        self.last = result
        smooth_vertical_edges(result, self.macroblocks.get((row, column - 1)))

        # Send the groups now final
        beats = []
        if column > 0:
            beats += self.complete(row, column - 1)
        if column == self.columns - 1:
            beats += self.complete(row, column)
        return beats

    def complete(self, row, column):
        mb = self.macroblocks[(row, column)]
        north = self.macroblocks.pop((row - 1, column), None)
        self.states.pop((row - 1, column), None)
        smooth_horizontal_edges(mb, north, self.hsmooth)
        beats = []
        if north is not None:
            beats += line_beats(north, HELD_LINES, True)
        beats += line_beats(mb, OWN_LINES, False)
        return beats

    def end(self):
        """Send the last group and flush the held lines of every column."""
        last = self.last
        beats = []
        if last.column != self.columns - 1:
            beats += self.complete(last.row, last.column)

        # Flush held lines per column
        for column in range(self.columns):
            row = last.row if column <= last.column else last.row - 1
            if row >= 0:
                beats += line_beats(self.macroblocks[(row, column)],
                                    HELD_LINES, True)
        return beats


class Decoder:
    """Macroblock stream in, sample beats out, as seen at the unit's ports."""

    def __init__(self):
        self.picture = None
        self.beats = []
        self.discarded = 0

    def push(self, mb, settings):
        """Take one macroblock and its picture's settings, return new beats."""
        check_macroblock(mb)
        mark = len(self.beats)
        if mb.pic_start:
            self.end_picture()
            self.picture = Picture(settings)
        if self.picture is None:
            self.discarded += 1
            return []
        self.beats += self.picture.add(mb)
        if mb.pic_last:
            self.end_picture()
        return self.beats[mark:]

    def end_picture(self):
        if self.picture is not None:
            self.beats += self.picture.end()
        self.picture = None


def decode(pictures):
    decoder = Decoder()
    for settings in pictures:
        for mb in settings["mbs"]:
            decoder.push(mb, settings)
    return decoder.beats
