"""IREC model self-test"""

import random
import sys
import time

from irec_model import (
    BlockState, Macroblock, T4, T8, ac_rescale_step, ac_step,
    check_macroblock, dc_step,
    decode, dequantize, dequantize_block, header_word, inverse_scan,
    inverse_transform, line_tag, link_beats, overlap_filter, pack_samples,
    parse_header, predict_macroblock, prediction_direction,
    reassemble_fields, reciprocal, reconstruct_macroblock, rescale, sat10,
    scan_order, unpack_fields)

failures = 0


def check(name, actual, expected):
    global failures
    if actual != expected:
        failures += 1
        print(f"  FAIL {name}: got {actual}, expected {expected}")


def section(name):
    print(f"{name} ...")


def samples_of(data):
    return unpack_fields(data, 10, 8)


def unpack_tag(tag):
    return (tag & 127, (tag >> 7) & 1, (tag >> 8) & 15, (tag >> 12) & 3,
            (tag >> 14) & 1, (tag >> 15) & 1)


def test_link():
    section("header and link beats")
    mb = Macroblock(mquant=5, intra=1, pic_start=1, ttblk=[0, 1, 2, 3, 0, 0],
                    blocks=[[(0, 5), (1, -1), (3, 7)], [], [], [], [], []])
    expected = 5 | 1 << 7 | 1 << 11 | 1 << 18 | 2 << 20 | 3 << 22
    check("header", header_word(mb), expected)
    check("header all flags",
          header_word(Macroblock(mquant=31, halfqp=1, nonuniform=1, intra=1,
                                 fieldtx=1, acpred=1, overlap=1, pic_start=1,
                                 pic_last=1, ttblk=[3] * 6)),
          0x0FFF1FFF)
    check("header parsed", header_word(parse_header(expected)), expected)

    beats = link_beats(mb)
    check("beat count", len(beats), 7)
    check("first beat", beats[0], {
        "slots": 2, "data": (5 << 6) | (0x3FFC1 << 18), "block": 0,
        "block_end": 0, "mb_start": 1, "header": expected})
    check("second beat", beats[1], {
        "slots": 1, "data": (7 << 6) | 3, "block": 0, "block_end": 1,
        "mb_start": 0, "header": 0})
    check("empty blocks", [(b["slots"], b["block"], b["block_end"])
                           for b in beats[2:]],
          [(0, n, 1) for n in range(1, 6)])

    # Rebuild the blocks from a fully coded macroblock
    generator = random.Random(1)
    full = Macroblock(blocks=[[(p, generator.randint(-2048, 2047))
                               for p in range(64)] for _ in range(6)])
    beats = link_beats(full)
    check("full beat count", len(beats), 192)
    rebuilt = [[] for _ in range(6)]
    for beat in beats:
        for slot in range(beat["slots"]):
            word = (beat["data"] >> (18 * slot)) & 0x3FFFF
            level = word >> 6
            rebuilt[beat["block"]].append(
                (word & 63, level - 4096 if level >= 2048 else level))
    check("full rebuilt", rebuilt, full.blocks)

    # Split blocks with empty beats
    mb = Macroblock(mquant=6, intra=1,
                    blocks=[[(0, 20), (17, 13), (20, -5)]] + [[]] * 5,
                    splits=[[0, 2, 1], [0, 0], None, None, None, None])
    beats = link_beats(mb)
    check("split slots", [beat["slots"] for beat in beats],
          [0, 2, 1, 0, 0, 0, 0, 0, 0])
    check("split framing", [(beat["block"], beat["block_end"],
                             beat["mb_start"]) for beat in beats[:5]],
          [(0, 0, 1), (0, 0, 0), (0, 1, 0), (1, 0, 0), (1, 1, 0)])
    check("split header", (beats[0]["header"], beats[0]["data"]),
          (header_word(mb), 0))
    check("split data", beats[2]["data"], ((-5) & 0xFFF) << 6 | 20)
    for splits in ([[2, 2]] + [None] * 5, [[3]] + [None] * 5, [[]] * 6):
        mb.splits = splits
        try:
            link_beats(mb)
            check(f"rejected split {splits[0]}", "accepted", "ValueError")
        except ValueError:
            pass

    # Reject broken framing
    for blocks in ([[(3, 1), (3, 2)]] + [[]] * 5, [[(64, 1)]] + [[]] * 5,
                   [[(0, 2048)]] + [[]] * 5):
        try:
            check_macroblock(Macroblock(blocks=blocks))
            check("rejected " + str(blocks[0]), "accepted", "ValueError")
        except ValueError:
            pass


def test_scan_orders():
    section("scan orders")
    check("field 8x8", list(scan_order("field", 8, 8)[:6]),
          [(0, 0), (1, 0), (0, 1), (0, 2), (1, 1), (2, 0)])
    check("frame 8x8", list(scan_order("frame", 8, 8)[:10]),
          [(0, 0), (0, 1), (1, 0), (2, 0), (1, 1), (0, 2), (0, 3), (1, 2),
           (2, 1), (3, 0)])
    check("frame 8x8 end", list(scan_order("frame", 8, 8)[-3:]),
          [(6, 7), (7, 6), (7, 7)])
    check("frame 8x4", list(scan_order("frame", 8, 4)[6:14]),
          [(0, 3), (1, 2), (2, 1), (3, 0), (3, 1), (2, 2), (1, 3), (0, 4)])
    check("frame 8x4 end", scan_order("frame", 8, 4)[-1], (3, 7))
    check("field 4x8", list(scan_order("field", 4, 8)[:6]),
          [(0, 0), (1, 0), (0, 1), (0, 2), (1, 1), (2, 0)])
    check("field 8x4 start", list(scan_order("field", 8, 4)[:4]),
          [(0, 0), (1, 0), (0, 1), (0, 2)])
    check("horizontal 4x8", scan_order("horizontal", 4, 8)[5], (1, 1))
    check("vertical 8x8", scan_order("vertical", 8, 8)[9], (1, 1))
    check("vertical 8x8 3", scan_order("vertical", 8, 8)[3], (3, 0))
    for order in ("frame", "field", "horizontal", "vertical"):
        for width, height in ((8, 8), (8, 4), (4, 8), (4, 4)):
            places = scan_order(order, width, height)
            check(f"{order} {width}x{height} is a permutation",
                  sorted(places),
                  [(i, j) for i in range(height) for j in range(width)])

    # Place sub-blocks
    raster = inverse_scan([(0, 1), (32, 2), (33, 3)], "frame", 1)
    check("8x4 bottom", (raster[0][0], raster[4][0], raster[4][1]), (1, 2, 3))
    raster = inverse_scan([(32, 2), (34, 3)], "frame", 2)
    check("4x8 right", (raster[0][4], raster[1][4]), (2, 3))
    raster = inverse_scan([(17, 4), (48, 5), (63, 6)], "frame", 3)
    check("4x4 quadrants", (raster[0][5], raster[4][4], raster[7][7]),
          (4, 5, 6))


def test_quantizer():
    section("quantizer and rescale")
    check("dcstep", [dc_step(m) for m in (1, 2, 3, 4, 5, 6, 7, 31)],
          [2, 4, 8, 8, 8, 9, 9, 21])
    check("dq", (ac_step(5, 1), ac_step(31, 1), ac_step(1, 0)), (11, 63, 2))
    check("AC rescale step", (ac_rescale_step(4, 0), ac_rescale_step(9, 0),
                              ac_rescale_step(1, 0), ac_rescale_step(31, 1)),
          (7, 17, 1, 62))
    check("rescale AC 300 from 7 to 17", rescale(300, 7, 17), 124)
    check("recip", (reciprocal(1), reciprocal(3), reciprocal(8),
                    reciprocal(10), reciprocal(63)),
          (262144, 87381, 32768, 26214, 4161))
    check("rescale same", rescale(-77, 9, 9), -77)
    check("rescale half up", rescale(10, 4, 8), 5)
    check("rescale half down", rescale(-10, 4, 8), -5)
    check("rescale DC 20 from 4 to 10", rescale(20, 4, 10), 8)
    check("rescale saturates", (rescale(2047, 63, 2), rescale(-2048, 63, 2)),
          (2047, -2048))
    check("uniform", (dequantize(3, 4, 1, 0), dequantize(-3, 4, 1, 0)),
          (27, -27))
    check("nonuniform", (dequantize(3, 4, 1, 1), dequantize(-3, 4, 1, 1),
                         dequantize(0, 4, 1, 1)), (31, -31, 0))
    check("dequantize saturates",
          (dequantize(2047, 31, 1, 0), dequantize(-2048, 31, 1, 1)),
          (2047, -2048))
    levels = [[0] * 8 for _ in range(8)]
    levels[0][0] = 10
    levels[0][1] = 10
    block = dequantize_block(levels, 5, 0, 0, True)
    check("intra DC step", (block[0][0], block[0][1]), (80, 100))
    block = dequantize_block(levels, 5, 0, 0, False)
    check("inter position 0", block[0][0], 100)


def flat_state(dc, m=1, h=0, first_row=None, first_column=None):
    return BlockState(dc, first_row or [0] * 7, first_column or [0] * 7, m, h)


def test_prediction():
    section("DC direction and AC prediction")
    check("tie goes left", prediction_direction(10, 20, 30, True, True),
          "left")
    check("left when A-B smaller", prediction_direction(20, 20, 31, True, True),
          "left")
    check("top when A-B larger", prediction_direction(31, 20, 20, True, True),
          "top")
    check("only A", prediction_direction(5, 0, 0, True, False), "top")
    check("only C", prediction_direction(0, 0, 5, False, True), "left")
    check("neither", prediction_direction(0, 0, 0, False, False), "left")

    # Direction per block with neighbors at the same quantizer
    above = [flat_state(0) for _ in range(6)]
    above[2] = flat_state(100)
    above[3] = flat_state(30)
    above_left = [flat_state(100) for _ in range(6)]
    left = [flat_state(20) for _ in range(6)]
    mb = Macroblock(intra=1, blocks=[[(0, 5)], [(0, 1)], [(0, 2)], [(0, 3)],
                                     [(0, 4)], [(0, 6)]])
    levels, directions, state = predict_macroblock(mb, left, above,
                                                   above_left)
    # Block 0: |100-100| <= |100-20| so left, DC 20+5
    # Block 1: |30-100| <= |100-25| so left, DC 25+1
    # Block 2: A 25, B 20, C 20 gives top, DC 25+2
    # Block 3: A 26, B 25, C 27 gives left, DC 27+3
    # Blocks 4 and 5: A 0, B 100, C 20 gives top, DC 0+4 and 0+6
    check("directions", directions,
          ["left", "left", "top", "left", "top", "top"])
    check("DC", [levels[b][0][0] for b in range(6)], [25, 26, 27, 30, 4, 6])
    check("state DC", [s.dc for s in state], [25, 26, 27, 30, 4, 6])

    # Rescale neighbor DC from another quantizer
    left = [flat_state(20, m=2) for _ in range(6)]
    mb = Macroblock(mquant=8, intra=1, blocks=[[(0, 1)]] + [[]] * 5)
    levels, directions, _ = predict_macroblock(mb, left, None, None)
    check("rescaled DC", (directions[0], levels[0][0][0]), ("left", 9))

    # Add the top neighbor's first row, scanned horizontally
    # Steps 3 and 7: 16 * 3 / 7 rounds to 7, and 3 * 3 / 7 to 1.
    above = [flat_state(0, m=2, first_row=[16, -16, 3, 0, 0, 0, 0])
             for _ in range(6)]
    mb = Macroblock(mquant=4, intra=1, acpred=1,
                    blocks=[[(1, 1), (3, 5)]] + [[]] * 5)
    levels, directions, state = predict_macroblock(mb, None, above, None)
    check("AC top direction", directions[0], "top")
    check("AC top row", levels[0][0][:5], [0, 1 + 7, -7, 1 + 5, 0])
    check("AC top state", state[0].first_row, [8, -7, 6, 0, 0, 0, 0])

    # Add the left neighbor's first column, scanned vertically
    left = [flat_state(0, m=4, first_column=[1, 2, 3, 4, 5, 6, 7])
            for _ in range(6)]
    mb = Macroblock(mquant=4, intra=1, acpred=1,
                    blocks=[[(3, 100)]] + [[]] * 5)
    levels, directions, state = predict_macroblock(mb, left, None, None)
    check("AC left direction", directions[0], "left")
    check("AC left column", [levels[0][i][0] for i in range(8)],
          [0, 1, 2, 103, 4, 5, 6, 7])
    check("AC left row untouched", levels[0][0][1:], [0] * 7)

    # Predict from an intra left neighbor, never from an inter one
    for left_intra, expected in ((1, [192] * 8), (0, [128] * 8)):
        mbs = [dc_macroblock(227, pic_start=1),
               dc_macroblock(0, pic_last=1, mquant=0)]
        mbs[0].intra = left_intra
        beats = decode([{"width": 32, "overlap_en": 0, "mbs": mbs}])
        check(f"left intra={left_intra}", samples_of(beats[40][0]), expected)

    # Take the left predictor on a tie (block 3: A 10, B 0, C -10)
    mb = Macroblock(mquant=4, intra=1, pic_start=1, pic_last=1,
                    blocks=[[], [(0, 10)], [(0, -10)], [], [], []])
    lines = group_lines(decode([{"width": 16, "overlap_en": 0,
                                 "mbs": [mb]}]))
    check("tie block 1", lines[(0, 0, 1)], [139] * 8)
    check("tie block 3", lines[(0, 8, 1)], [117] * 8)

    # Rescale a first row from step 7 to step 17
    ac = list(zip(range(1, 8), [300, -250, 200, -150, 100, -60, 40]))
    blocks = [[], [(0, 10)] + ac, [], [], [(0, 25)] + ac, [(0, 30)] + ac]
    mbs = [Macroblock(mquant=4, intra=1, acpred=1, pic_start=1,
                      blocks=blocks),
           Macroblock(mquant=9, intra=1, acpred=1, pic_last=1)]
    beats = decode([{"width": 32, "overlap_en": 0, "mbs": mbs}])
    check("AC rescale line 6", group_lines(beats[40:80])[(0, 6, 0)],
          [128] * 8)

    # Use field order for intra FIELDTX luma only
    mb = Macroblock(intra=1, fieldtx=1, blocks=[[(1, 9)]] * 6)
    levels, _, _ = predict_macroblock(mb, None, None, None)
    check("field luma", levels[0][1][0], 9)
    check("frame chroma", levels[4][0][1], 9)


def reference_transform(block, width, height):
    tw = T8 if width == 8 else T4
    th = T8 if height == 8 else T4
    rows = [[(sum(block[i][k] * tw[k][j] for k in range(width)) + 4) >> 3
             for j in range(width)] for i in range(height)]
    return [[sat10((sum(th[k][i] * rows[k][j] for k in range(height))
                    + (1 if height == 8 and i >= 4 else 0) + 64) >> 7)
             for j in range(width)] for i in range(height)]


def test_transform():
    section("inverse transform")
    for d in (1, 7, 100, -100, 227 * 2, 2047, -2048):
        block = [[0] * 8 for _ in range(8)]
        block[0][0] = d
        row = (12 * d + 4) >> 3
        expected = [[(12 * row + (1 if i >= 4 else 0) + 64) >> 7] * 8
                    for i in range(8)]
        check(f"DC {d}", inverse_transform(block, 0), expected)

    # DC of the first sub-block only
    d = 2047
    block = [[0] * 8 for _ in range(8)]
    block[0][0] = d
    four = (17 * d + 4) >> 3
    eight = (12 * d + 4) >> 3
    result = inverse_transform(block, 3)
    check("4x4 DC saturates", (result[0][0], result[3][3], result[4][4]),
          (sat10((17 * four + 64) >> 7), 511, 0))
    result = inverse_transform(block, 1)
    check("8x4 DC", (result[3][7], result[4][0]),
          ((17 * eight + 64) >> 7, 0))
    result = inverse_transform(block, 2)
    check("4x8 DC", (result[3][3], result[4][3], result[0][4]),
          ((12 * four + 64) >> 7, (12 * four + 65) >> 7, 0))

    # Compare random blocks with a direct sum
    generator = random.Random(2)
    for ttype, (width, height) in enumerate([(8, 8), (8, 4), (4, 8), (4, 4)]):
        for _ in range(20):
            block = [[generator.randint(-300, 300) for _ in range(8)]
                     for _ in range(8)]
            result = inverse_transform(block, ttype)
            for top in range(0, 8, height):
                for left in range(0, 8, width):
                    part = [r[left:left + width]
                            for r in block[top:top + height]]
                    expected = reference_transform(part, width, height)
                    actual = [r[left:left + width]
                              for r in result[top:top + height]]
                    check(f"random type {ttype}", actual, expected)


def test_overlap():
    section("overlap filter and field reassembly")
    check("example even", overlap_filter(0, 0, 64, 64, 0), (8, 16, 48, 56))
    check("example odd", overlap_filter(0, 0, 64, 64, 1), (8, 16, 48, 56))
    check("rounding even", overlap_filter(0, 0, 0, 4, 2), (1, 0, 0, 3))
    check("rounding odd", overlap_filter(0, 0, 0, 4, 3), (0, 1, -1, 4))
    check("ramp", overlap_filter(10, 20, 30, 40, 0), (14, 25, 25, 36))
    check("saturation", overlap_filter(-512, 511, 511, 511, 0),
          (-384, 511, 383, 383))

    blocks = [[[100 * b + 10 * i + j for j in range(8)] for i in range(8)]
              for b in range(6)]
    luma, cb, cr = reassemble_fields(blocks, True)
    check("field line 1", luma[1][0], 200)
    check("field line 2", luma[2][8], 110)
    check("field line 15", luma[15][15], 377)
    luma, cb, cr = reassemble_fields(blocks, False)
    check("frame line 8", luma[8][8], 300)
    check("frame line 7", luma[7][3], 73)
    check("chroma", (cb[6][1], cr[7][7]), (461, 577))


def dc_macroblock(dc, **flags):
    """Intra macroblock whose samples all reconstruct from the DC alone."""
    return Macroblock(intra=1, overlap=1, blocks=[[(0, dc)], [], [], [],
                                                  [(0, dc)], [(0, dc)]],
                      **flags)


def test_horizontal_edge():
    section("horizontal edge between macroblock rows")
    # A DC of 227 at MQUANT 1 gives 64 in every sample
    for hsmooth, expected in ((0, [128, 128, 192, 192]),
                              (1, [136, 144, 176, 184])):
        picture = {"width": 16, "overlap_en": 1, "hsmooth": hsmooth,
                   "mbs": [dc_macroblock(0, pic_start=1),
                           dc_macroblock(227, pic_last=1)]}
        beats = decode([picture])
        check("beat count", len(beats), 40 + 48 + 8)
        lines = {}
        for data, tag in beats[40:88]:
            column, half, line, component, intra, held = unpack_tag(tag)
            if component == 0 and half == 0:
                lines[(held, line)] = samples_of(data)
        actual = [lines[(1, 14)], lines[(1, 15)], lines[(0, 0)], lines[(0, 1)]]
        check(f"HSMOOTH={hsmooth}", [line[3] for line in actual], expected)
        check(f"HSMOOTH={hsmooth} flat",
              all(len(set(line)) == 1 for line in actual), True)
        check(f"HSMOOTH={hsmooth} rest", lines[(0, 5)], [192] * 8)

    # Leave the edge alone below a field-transformed macroblock
    picture = {"width": 16, "overlap_en": 1, "hsmooth": 1,
               "mbs": [dc_macroblock(0, pic_start=1, fieldtx=1),
                       dc_macroblock(227, pic_last=1)]}
    beats = decode([picture])
    held = [samples_of(data)[0] for data, tag in beats if tag & 0x8000]
    check("FIELDTX edge", held[:4], [128] * 4)


def group_lines(beats):
    """Samples of one group's own lines by (component, line, half)."""
    lines = {}
    for data, tag in beats:
        column, half, line, component, intra, held = unpack_tag(tag)
        if not held:
            lines[(component, line, half)] = samples_of(data)
    return lines


def test_corner():
    section("vertical edge between macroblocks and corner")
    for overlap, expected in ((1, (140, 164, 170)), (0, (128, 192, 192))):
        mbs = [dc_macroblock(0, pic_start=1), dc_macroblock(0),
               dc_macroblock(0), dc_macroblock(227, pic_last=1)]
        mbs[3].overlap = overlap
        beats = decode([{"width": 32, "overlap_en": 1, "hsmooth": 1,
                         "mbs": mbs}])
        west = group_lines(beats[80:128])
        east = group_lines(beats[128:176])
        check(f"OVERLAP={overlap} corner",
              (west[(0, 0, 1)][7], east[(0, 0, 0)][0], east[(0, 0, 0)][1]),
              expected)
        check(f"OVERLAP={overlap} chroma edge",
              (west[(1, 2, 0)][7], east[(1, 2, 0)][0]),
              (144, 176) if overlap else (128, 192))

    # Smooth nothing with OVERLAP_EN clear
    mbs = [dc_macroblock(0, pic_start=1), dc_macroblock(227, pic_last=1)]
    beats = decode([{"width": 32, "overlap_en": 0, "mbs": mbs}])
    check("OVERLAP_EN=0", group_lines(beats[40:80])[(0, 3, 0)][:2],
          [192, 192])


def expected_tags(column, intra=None, held_intra=None):
    """Tags of a group, its held lines only if held_intra is given."""
    tags = []
    if held_intra is not None:
        for line in (14, 15):
            tags += [line_tag(column, half, line, 0, held_intra, 1)
                     for half in (0, 1)]
        for component in (1, 2):
            tags += [line_tag(column, 0, line, component, held_intra, 1)
                     for line in (6, 7)]
    if intra is not None:
        for line in range(14):
            tags += [line_tag(column, half, line, 0, intra, 0)
                     for half in (0, 1)]
        for component in (1, 2):
            tags += [line_tag(column, 0, line, component, intra, 0)
                     for line in range(6)]
    return tags


def test_output_order():
    section("output order and tags")
    check("tag fields", line_tag(127, 1, 15, 2, 1, 1), 0xEFFF)
    check("intra clamp", samples_of(pack_samples([-200, -128, 0, 127, 200,
                                                  -512, 511, 5], True)),
          [0, 0, 128, 255, 255, 0, 255, 133])
    check("inter pack", pack_samples([-1, 0, 0, 0, 0, 0, 0, 511], False),
          0x3FF | 511 << 70)

    # Two rows of two macroblocks, intra and inter mixed
    intra = [1, 0, 0, 1]
    mbs = [Macroblock(intra=intra[n], pic_start=int(n == 0),
                      pic_last=int(n == 3)) for n in range(4)]
    beats = decode([{"width": 32, "mbs": mbs}])
    tags = [tag for _, tag in beats]
    expected = (expected_tags(0, 1)
                + expected_tags(1, 0)
                + expected_tags(0, 0, 1)
                + expected_tags(1, 1, 0)
                + expected_tags(0, held_intra=0)
                + expected_tags(1, held_intra=1))
    check("two-row count", len(tags), 192)
    check("two-row tags", tags, expected)
    check("zero samples", {samples_of(data)[0] for data, tag in beats
                           if not tag & 0x4000}, {0})
    check("intra samples", {samples_of(data)[0] for data, tag in beats
                            if tag & 0x4000}, {128})

    # Inter residual of one coefficient
    mb = Macroblock(mquant=1, pic_start=1, pic_last=1,
                    blocks=[[(0, -100)]] + [[]] * 5)
    beats = decode([{"width": 16, "mbs": [mb]}])
    check("inter residual", samples_of(beats[0][0]), [-28] * 8)
    check("inter residual bits", beats[0][0] & 0x3FF, 996)

    # End a picture implicitly, discard after PIC_LAST and before PIC_START
    first = [Macroblock(pic_start=1), Macroblock(), Macroblock()]
    second = [Macroblock(intra=1, pic_start=1, pic_last=1),
              Macroblock(intra=1)]
    beats = decode([{"width": 32, "mbs": [Macroblock(intra=1)] + first},
                    {"width": 16, "mbs": second}])
    tags = [tag for _, tag in beats]
    expected = (expected_tags(0, 0)
                + expected_tags(1, 0)
                + expected_tags(0, 0, 0)
                + expected_tags(0, held_intra=0)
                + expected_tags(1, held_intra=0)
                + expected_tags(0, 1)
                + expected_tags(0, held_intra=1))
    check("implicit end tags", tags, expected)

    # Leave an open final picture unflushed, its last group pending
    mbs = [Macroblock(pic_start=1), Macroblock(), Macroblock()]
    beats = decode([{"width": 64, "mbs": mbs}])
    check("pending group", [tag for _, tag in beats],
          expected_tags(0, 0) + expected_tags(1, 0))
    mbs = [Macroblock(pic_start=1), Macroblock(), Macroblock(), Macroblock()]
    beats = decode([{"width": 32, "mbs": mbs}])
    check("last column group", len(beats), 40 + 40 + 48 + 48)
    beats = decode([{"width": 32, "mbs": mbs[:3]}])
    check("pending second row", len(beats), 40 + 40)


def random_macroblock(generator, n):
    intra = generator.random() < 0.5
    return Macroblock(
        mquant=generator.randint(0, 31), halfqp=generator.randint(0, 1),
        nonuniform=generator.randint(0, 1), intra=int(intra),
        fieldtx=generator.randint(0, 1), acpred=generator.randint(0, 1),
        overlap=generator.randint(0, 1), pic_start=int(n == 0),
        ttblk=[generator.randint(0, 3) for _ in range(6)],
        blocks=[[(p, generator.randint(-60, 60)) for p in range(64)]
                for _ in range(6)])


def plane_reference(mbs, columns, overlap_en, hsmooth, ended):
    """Smooth whole picture planes and list the beats of one picture."""
    rows = (len(mbs) + columns - 1) // columns
    states = {}
    records = {}
    for n, mb in enumerate(mbs):
        row, column = divmod(n, columns)
        record, states[(row, column)] = reconstruct_macroblock(
            mb, row, column, states.get((row, column - 1)),
            states.get((row - 1, column)), states.get((row - 1, column - 1)),
            overlap_en)
        records[(row, column)] = record

    # Copy every component into one picture plane
    planes = []
    for component, size in ((0, 16), (1, 8), (2, 8)):
        plane = [[0] * (columns * size) for _ in range(rows * size)]
        for (row, column), record in records.items():
            for i in range(size):
                plane[row * size + i][column * size:(column + 1) * size] = \
                    record.planes[component][i]
        planes.append((size, plane))

    def smoothable(first, second):
        return (first is not None and second is not None
                and first.smoothable and second.smoothable)

    # Smooth columns, then lines, of every plane
    for size, plane in planes:
        for x in range(2, columns * size - 1):
            if x % size and not (size == 16 and x % 16 == 8):
                continue
            for y in range(rows * size):
                west = records.get((y // size, (x - 1) // size))
                east = records.get((y // size, x // size))
                if smoothable(west, east):
                    values = overlap_filter(*plane[y][x - 2:x + 2], y % size)
                    plane[y][x - 2:x + 2] = values
        for y in range(2, rows * size - 1):
            if not hsmooth or (y % size and not (size == 16 and y % 16 == 8)):
                continue
            for x in range(columns * size):
                north = records.get(((y - 1) // size, x // size))
                south = records.get((y // size, x // size))
                if smoothable(north, south) and not (north.fieldtx
                                                     or south.fieldtx):
                    values = overlap_filter(
                        *(plane[y + i][x] for i in range(-2, 2)), x % size)
                    for i in range(-2, 2):
                        plane[y + i][x] = values[i + 2]

    # Send groups, then flush
    def send(row, column, component, line, held):
        size, plane = planes[component]
        record = records[(row, column)]
        y = row * size + line
        for half in range(size // 8):
            x = column * size + 8 * half
            beats.append((pack_samples(plane[y][x:x + 8], record.intra),
                          line_tag(column, half, line, component,
                                   record.intra, held)))

    held_lines = [(0, 14), (0, 15), (1, 6), (1, 7), (2, 6), (2, 7)]
    beats = []
    for n in range(len(mbs)):
        row, column = divmod(n, columns)
        if not ended and n == len(mbs) - 1 and column != columns - 1:
            break
        if row:
            for component, line in held_lines:
                send(row - 1, column, component, line, 1)
        for component, count in ((0, 14), (1, 6), (2, 6)):
            for line in range(count):
                send(row, column, component, line, 0)
    for column in range(columns if ended else 0):
        row = max((r for r, c in records if c == column), default=None)
        if row is None:
            continue
        for component, line in held_lines:
            send(row, column, component, line, 1)
    return beats


def random_picture(generator, count):
    mbs = []
    for n in range(count):
        mb = random_macroblock(generator, n)
        mb.intra = int(generator.random() < 0.8)
        mb.overlap = int(generator.random() < 0.8)
        mb.fieldtx = int(generator.random() < 0.3)
        for block in mb.blocks:
            block[:] = [(p, level) for p, level in block
                        if generator.random() < 0.2]
        mbs.append(mb)
    return mbs


def test_random_pictures():
    section("random pictures against picture-plane smoothing")
    generator = random.Random(4)
    for trial in range(24):
        columns = generator.randint(1, 5)
        count = generator.randint(1, 4 * columns)
        if trial < 8:
            count = columns * generator.randint(1, 4)
        settings = {"width": 16 * columns, "hsmooth": trial % 2,
                    "overlap_en": generator.randint(0, 1) if trial > 1 else 1}
        mbs = random_picture(generator, count)
        ending = trial % 3
        if ending == 0:
            mbs[-1].pic_last = 1
        stream = [dict(settings, mbs=mbs)]
        if ending == 1:
            stream.append({"width": 16, "mbs": [Macroblock(pic_start=1)]})
        beats = decode(stream)
        expected = plane_reference(mbs, columns, settings["overlap_en"],
                                   settings["hsmooth"], ending < 2)
        if ending == 1:
            expected += plane_reference(stream[1]["mbs"], 1, 1, 0, False)
        check(f"picture {trial} ({count} in {columns} columns, ending "
              f"{['last', 'implicit', 'open'][ending]})", beats, expected)


def test_speed():
    section("speed of 360 fully coded macroblocks")
    generator = random.Random(3)
    mbs = [random_macroblock(generator, n) for n in range(360)]
    mbs[-1].pic_last = 1
    start = time.perf_counter()
    beats = decode([{"width": 1920, "overlap_en": 1, "hsmooth": 1,
                     "mbs": mbs}])
    elapsed = time.perf_counter() - start
    print(f"  {len(beats)} beats in {elapsed:.1f} s")
    check("beat count", len(beats), 120 * 40 + 240 * 48 + 120 * 8)
    check("under 20 s", elapsed < 20, True)


def main():
    test_link()
    test_scan_orders()
    test_quantizer()
    test_prediction()
    test_transform()
    test_overlap()
    test_horizontal_edge()
    test_corner()
    test_output_order()
    test_random_pictures()
    test_speed()
    if failures:
        print(f"MODEL FAIL ({failures} checks)")
        sys.exit(1)
    print("MODEL PASS")


if __name__ == "__main__":
    main()
