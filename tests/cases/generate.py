#!/usr/bin/env python3
# ====================================================================
# generate.py   SRE testbench cases from the reference model
# ====================================================================

import argparse
import math
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE.parent.parent / "model"))

from sre_model import (BAND_ROWS, LOAD_MASK, Case, Copy, ModelError, Settings, Source,  # noqa: E402
                       check_case, check_host_rules, fixed, load_diff, run_stroke, write_case)
import numpy as np  # noqa: E402


# --------------------------------------------------------------------
# Images and warps
# --------------------------------------------------------------------

def board_image(rng, width, height):
    """Traces, pads and blobs on an empty field, framed by a border line."""
    image = np.zeros((height, width), np.uint8)
    rows = np.arange(height)[:, None]
    columns = np.arange(width)[None, :]

    # horizontal and vertical traces
    for _ in range(max(2, width // 96)):
        y = rng.integers(0, height)
        thick = rng.integers(1, 4)
        x0, x1 = sorted(rng.integers(0, width, 2))
        image[y:y + thick, x0:x1 + 1] = 1
    for _ in range(max(2, width // 48)):
        x = rng.integers(0, width)
        thick = rng.integers(1, 5)
        y0, y1 = sorted(rng.integers(0, height, 2))
        image[y0:y1 + 1, x:x + thick] = 1

    # diagonal traces
    for _ in range(max(1, width // 128)):
        x0, y0 = rng.integers(0, width), rng.integers(0, height)
        slope = rng.choice([-1, 1])
        thick = rng.integers(1, 3)
        band = np.abs((columns - x0) - slope * (rows - y0)) < thick
        span = np.abs(columns - x0) < rng.integers(8, 64)
        image |= (band & span).astype(np.uint8)

    # round pads and rectangular blobs
    for _ in range(max(3, width * height // 1200)):
        x, y = rng.integers(0, width), rng.integers(0, height)
        radius = rng.integers(2, 7)
        image |= ((columns - x) ** 2 + (rows - y) ** 2 <= radius * radius).astype(np.uint8)
    for _ in range(max(2, width * height // 3000)):
        x, y = rng.integers(0, width), rng.integers(0, height)
        image[y:y + rng.integers(2, 9), x:x + rng.integers(3, 24)] = 1

    # isolated dots and the border
    dots = rng.random((height, width)) < 0.004
    image |= dots.astype(np.uint8)
    image[0, :] = image[-1, :] = 1
    image[:, 0] = image[:, -1] = 1
    return image


def noise_image(rng, width, height):
    """Dense random pixels, so that a lane written by the wrong pass shows."""
    return (rng.random((height, width)) < 0.5).astype(np.uint8)


def rotation(mrad):
    angle = mrad * 1e-3
    return dict(a=fixed(math.cos(angle)), b=fixed(-math.sin(angle)),
                c=fixed(math.sin(angle)), d=fixed(math.cos(angle)))


def make_copy(x_start, x_end, y_start, y_end, base, e, f, a=1.0, b=0.0, c=0.0, d=1.0, terms=None):
    if terms is None:
        terms = dict(a=fixed(a), b=fixed(b), c=fixed(c), d=fixed(d))
    return Copy(x_start=x_start, x_end=x_end, y_start=y_start, y_end=y_end,
                e=fixed(e, 32), f=fixed(f, 32), base=base & LOAD_MASK, **terms)


# --------------------------------------------------------------------
# Case assembly
# --------------------------------------------------------------------

def stream(image, passes, rng=None):
    """Rows of every image pass in load order, with optional dirty padding."""
    height, width = image.shape
    padded = ((width + 63) // 64) * 64
    rows = np.zeros((passes * height, padded), np.uint8)
    for index in range(passes):
        rows[index * height:(index + 1) * height, :width] = image
    if rng is not None and padded > width:
        rows[:, width:] = rng.integers(0, 2, (passes * height, padded - width), dtype=np.uint8)
    return rows


def build(name, settings, copies, rows, load_start, band_error=False):
    """Trim the stream to what the host can send, model the stroke and write the case."""
    check_host_rules(settings, copies)
    full = run_stroke(settings, copies, Source(load_start, rows))
    if full.band_error != band_error:
        raise ModelError(f"{name}: BAND_ERROR {full.band_error}, expected {band_error}")

    # the host sends row L only after RETIRED > L - 32
    last_retired = full.retired[full.lines - 1]
    sendable = load_diff(last_retired, load_start) + BAND_ROWS
    count = min(rows.shape[0], sendable)
    if full.highest_read >= count:
        raise ModelError(f"{name}: row {full.highest_read} is read but cannot be sent")
    source = Source(load_start, rows[:count])
    stroke = run_stroke(settings, copies, source)
    if not np.array_equal(stroke.words, full.words):
        raise ModelError(f"{name}: trimmed stream changes the output")

    case = Case(settings, copies, source, stroke)
    directory = HERE / name
    write_case(directory, case)
    problems = check_case(directory)
    if problems:
        raise ModelError(f"{name}: " + "; ".join(problems))
    return case


# --------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------

def case_small():
    rng = np.random.default_rng(11)
    image = board_image(rng, 512, 12)
    settings = Settings(image_w=512, image_h=12, panel_w=512, panel_h=8, copy_count=1)
    copies = [make_copy(0, 512, 0, 8, 0, e=0.5, f=1.6, terms=rotation(1.0))]
    return build("small", settings, copies, stream(image, 1), load_start=0)


def case_workload():
    rng = np.random.default_rng(12)
    image = board_image(rng, 4096, 96)
    settings = Settings(image_w=4096, image_h=96, panel_w=12336, panel_h=40, copy_count=3)
    placements = [(20, 2.0, 0.375, 6.25), (4126, 2.0, -0.25, 8.75), (8230, 2.0, 1.625, 5.5)]
    copies = [make_copy(x, x + 4096, 0, 40, 0, e=e, f=f, terms=rotation(mrad))
              for x, mrad, e, f in placements]
    return build("workload", settings, copies, stream(image, 1), load_start=0)


def case_rows3():
    rng = np.random.default_rng(13)
    image = board_image(rng, 512, 48)
    settings = Settings(image_w=512, image_h=48, panel_w=1024, panel_h=20, copy_count=5)
    copies = [
        make_copy(3, 200, 0, 20, 0, e=2.5, f=3.3, a=1.0, b=-0.01, c=1 / 64, d=1.0),
        make_copy(200, 397, 0, 20, 0, e=10.1, f=8.6, a=1.4375, b=0.02, c=-1 / 64, d=0.75),
        make_copy(405, 613, 0, 20, 0, e=-3.7, f=4.45, a=0.6, b=0.0, c=0.0152, d=1.25),
        make_copy(619, 830, 0, 20, 0, e=41.9, f=6.1, a=1.2, b=-0.015, c=-0.0107, d=1.0),
        make_copy(830, 1021, 0, 20, 0, e=120.2, f=2.8, a=0.9, b=0.0, c=1 / 64, d=0.5),
    ]
    return build("rows3", settings, copies, stream(image, 1), load_start=0)


def case_edges():
    rng = np.random.default_rng(14)
    image = board_image(rng, 300, 37)
    settings = Settings(image_w=300, image_h=37, panel_w=800, panel_h=48, copy_count=2)
    copies = [
        make_copy(0, 380, 0, 48, 40, e=-30.5, f=-6.3, a=1.0, b=0.003, c=-0.003, d=1.0),
        make_copy(389, 790, 0, 48, 40, e=-10.0, f=-2.7, a=0.85, b=-0.02, c=0.012, d=0.95),
    ]
    return build("edges", settings, copies, stream(image, 1, rng), load_start=40)


def band_copies(offset):
    return [
        make_copy(0, 128, 0, 20, 0, e=0.0, f=0.5, a=1.0, c=0.0, d=1.0),
        make_copy(136, 264, 0, 20, 0, e=0.25, f=offset, a=1.0, c=0.0, d=1.25),
        make_copy(264, 392, 0, 20, 0, e=0.75, f=1.5, a=1.0, c=0.004, d=1.0),
    ]


BAND_OFFSET = 26.1
BAND_ROW = 12


def case_band_ok():
    rng = np.random.default_rng(15)
    image = board_image(rng, 128, 96)
    settings = Settings(image_w=128, image_h=96, panel_w=400, panel_h=BAND_ROW + 1, copy_count=3)
    case = build("band_ok", settings, band_copies(BAND_OFFSET), stream(image, 1), load_start=0)
    if case.stroke.worst_margin != BAND_ROWS - 1:
        raise ModelError("band_ok does not meet the band limit exactly")
    return case


def case_band_over():
    rng = np.random.default_rng(15)
    image = board_image(rng, 128, 96)
    settings = Settings(image_w=128, image_h=96, panel_w=400, panel_h=20, copy_count=3)
    case = build("band_over", settings, band_copies(BAND_OFFSET + 1.0), stream(image, 1),
                 load_start=0, band_error=True)
    if case.stroke.error_row != BAND_ROW:
        raise ModelError(f"band_over errs at row {case.stroke.error_row}, not {BAND_ROW}")
    return case


def case_band_pass2():
    rng = np.random.default_rng(18)
    image = noise_image(rng, 128, 48)
    settings = Settings(image_w=128, image_h=48, panel_w=384, panel_h=4, copy_count=3)

    # The first group of copy 1 spans rows 30 to 32 on panel row 0, so its
    # first pass reads the top row of the band and its second pass is over.
    copies = [
        make_copy(0, 128, 0, 4, 0, e=0.0, f=2.5, a=1.0, c=0.0, d=1.0),
        make_copy(128, 256, 0, 4, 0, e=0.25, f=30.9, a=1.0, c=1 / 64, d=1.0),
        make_copy(256, 384, 0, 4, 0, e=0.75, f=3.5, a=1.0, c=0.0, d=1.0),
    ]
    case = build("band_pass2", settings, copies, stream(image, 1), load_start=0, band_error=True)
    stroke = case.stroke
    if (stroke.error_row, stroke.error_group, stroke.error_pass) != (0, 8, 1):
        raise ModelError(f"band_pass2 errs at row {stroke.error_row} group {stroke.error_group} "
                         f"pass {stroke.error_pass}, not row 0 group 8 pass 1")

    # only that first pass reads row 31
    short = run_stroke(settings, copies, Source(0, stream(image, 1)[:BAND_ROWS - 1]))
    if not np.array_equal(short.words, stroke.words):
        raise ModelError("band_pass2 reads row 31 before its failing group")
    return case

def case_abut():
    rng = np.random.default_rng(16)
    image = board_image(rng, 256, 45)
    settings = Settings(image_w=256, image_h=45, panel_w=800, panel_h=40, copy_count=6)
    first = 65500
    second = first + 45
    terms = rotation(5.0)
    copies = []
    for base, y_start, offsets in ((first, 0, (24.3, 25.1, 26.6)), (second, 20, (-2.7, -1.9, -0.4))):
        for x_start, f in zip((8, 270, 532), offsets):
            copies.append(make_copy(x_start, x_start + 256, y_start, y_start + 20, base,
                                    e=0.5, f=f, terms=terms))
    return build("abut", settings, copies, stream(image, 2), load_start=first)


def case_lanes():
    rng = np.random.default_rng(19)
    image = noise_image(rng, 256, 36)
    settings = Settings(image_w=256, image_h=36, panel_w=1024, panel_h=18, copy_count=11,
                        threshold=1900)

    # row 0, rows 7 and 8 and rows 14 to 17 touch no copy
    first = [
        (0, 95, 3.3, 2.2, 1.0, 0.01),
        (95, 223, 150.7, 3.6, 0.8, -0.012),
        (223, 351, 40.2, 4.1, 1.1, -1 / 64),
        (447, 511, 90.6, 1.3, 1.0, -1 / 64),
        (511, 575, 12.9, 5.7, 0.6, 0.0),
        (575, 639, 200.1, 2.9, 1.2, -0.009),
        (700, 895, 31.4, 3.3, 1.3, -1 / 64),
    ]
    second = [
        (40, 300, 7.7, 13.2, 0.7, -1 / 64),
        (300, 364, 180.3, 14.9, 1.0, 0.0),
        (380, 444, 60.5, 12.4, 1.4375, -1 / 64),
        (495, 815, 2.1, 15.6, 0.75, -0.014),
    ]
    copies = [make_copy(x0, x1, 1, 7, 0, e=e, f=f, a=a, b=0.004, c=c, d=1.0) for x0, x1, e, f, a, c in first]
    copies += [make_copy(x0, x1, 9, 14, 0, e=e, f=f, a=a, b=-0.006, c=c, d=1.1) for x0, x1, e, f, a, c in second]
    return build("lanes", settings, copies, stream(image, 1), load_start=0)


def case_gaps():
    rng = np.random.default_rng(20)
    image = noise_image(rng, 128, 80)
    settings = Settings(image_w=128, image_h=80, panel_w=2560, panel_h=12, copy_count=5)

    # 128 empty groups follow copy 0, whose rows climb by C = 1/64
    copies = [
        make_copy(0, 256, 1, 5, 0, e=1.3, f=2.0, a=0.45, c=1 / 64, d=1.0),
        make_copy(2304, 2560, 1, 5, 0, e=3.1, f=3.6, a=0.45, c=-1 / 64, d=1.0),
        make_copy(600, 700, 7, 10, 0, e=20.7, f=9.2, a=1.2, c=1 / 64, d=1.0),
        make_copy(1800, 1900, 7, 10, 0, e=60.2, f=10.4, a=0.9, c=0.0, d=1.0),
        make_copy(2000, 2064, 7, 10, 0, e=90.6, f=8.8, a=1.0, c=-0.01, d=1.0),
    ]
    return build("gaps", settings, copies, stream(image, 1), load_start=0)


def case_spacing():
    rng = np.random.default_rng(21)
    image = noise_image(rng, 256, 12)
    settings = Settings(image_w=256, image_h=12, panel_w=2624, panel_h=9, copy_count=3)

    # Row 0 touches no copy. A wide copy, a 64-pixel one against it, 60
    # empty groups and another wide copy fill every later row, with every
    # copy edge on a group edge and C = 0, so that each group takes one pass.
    copies = [
        make_copy(0, 800, 1, 9, 0, e=3.3, f=1.5, a=0.3, c=0.0, d=1.0),
        make_copy(800, 864, 1, 9, 0, e=100.6, f=2.25, a=1.0, c=0.0, d=0.5),
        make_copy(1824, 2624, 1, 9, 0, e=7.1, f=0.75, a=0.25, c=0.0, d=1.0),
    ]
    case = build("spacing", settings, copies, stream(image, 1), load_start=0)
    stroke = case.stroke
    if stroke.three_row_groups or stroke.split_groups or stroke.passes != stroke.groups:
        raise ModelError("spacing has a group with more than one pass")
    if case.source.rows > BAND_ROWS:
        raise ModelError("spacing does not fit the band before START")
    return case


def case_stress():
    rng = np.random.default_rng(17)
    for _ in range(200):
        try:
            return stress_attempt(rng)
        except ModelError:
            continue
    raise ModelError("stress: no legal draw in 200 attempts")


def stress_attempt(rng):
    width = int(rng.integers(64, 400))
    height = int(rng.integers(24, 44))
    panel_w = 16 * int(rng.integers(32, 57))
    load_start = int(rng.integers(0, 1 << 16))
    image = board_image(rng, width, height)

    # copy rows go down one pass and start a new pass when the image runs out
    copies = []
    row = int(rng.integers(0, 3))
    passes = 1
    cursor = rng.uniform(-4.0, 3.0)
    for _ in range(4):
        rows = int(rng.integers(6, 15))
        step = rng.uniform(0.3, 2.0)
        if cursor + rows * step > height + 4.0:
            passes += 1
            cursor = rng.uniform(-4.0, 3.0)
        base = load_start + (passes - 1) * height
        x = int(rng.integers(0, 24))
        while panel_w - x >= 64:
            end = min(panel_w, x + int(rng.integers(64, 320)))
            if end - x < 64:
                break
            copies.append(make_copy(
                x, end, row, row + rows, base,
                e=rng.uniform(-20.0, width / 2), f=cursor + rng.uniform(0.0, 1.5),
                a=rng.uniform(0.3, 1.4375), b=rng.uniform(-0.1, 0.1),
                c=rng.uniform(-1 / 64, 1 / 64), d=step * rng.uniform(0.9, 1.0)))
            x = end + int(rng.choice([0, 0, rng.integers(1, 24)]))
        cursor += rows * step + 2.0
        row += rows + int(rng.integers(0, 3))

    settings = Settings(image_w=width, image_h=height, panel_w=panel_w, panel_h=row,
                        copy_count=len(copies), threshold=int(rng.integers(600, 3500)))
    return build("stress", settings, copies, stream(image, passes, rng), load_start=load_start)


CASES = {
    "small": case_small,
    "workload": case_workload,
    "rows3": case_rows3,
    "edges": case_edges,
    "band_ok": case_band_ok,
    "band_over": case_band_over,
    "band_pass2": case_band_pass2,
    "abut": case_abut,
    "stress": case_stress,
    "lanes": case_lanes,
    "gaps": case_gaps,
    "spacing": case_spacing,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the SRE testbench cases.")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    args = parser.parse_args(argv)
    names = args.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case " + ", ".join(unknown))

    header = f"{'case':10} {'R':>5} {'RW':>3} {'lines':>6} {'WPL':>4} {'words':>6} {'err':>4} " \
             f"{'row':>4} {'3-row':>6} {'split':>5} {'margin':>6}"
    print(header)
    for name in names:
        case = CASES[name]()
        stroke = case.stroke
        print(f"{name:10} {case.source.rows:5} {case.settings.row_words:3} {stroke.lines:6} "
              f"{case.settings.line_words:4} {stroke.words.size:6} {int(stroke.band_error):4} "
              f"{stroke.error_row:4} {stroke.three_row_groups:6} {stroke.split_groups:5} "
              f"{stroke.worst_margin:6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
