# ====================================================================
# test_sre_model.py   hand-computed checks of the SRE reference model
# ====================================================================

import contextlib
import io
import shutil
import sys
import tempfile
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from sre_model import (Copy, ModelError, Settings, Source, apply_frames, check_case,  # noqa: E402
                       load_case, main, run_stroke, settings_frames, weight)
import numpy as np  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("small", "workload", "rows3", "edges", "band_ok", "band_over", "band_pass2", "abut", "stress",
              "lanes", "gaps", "spacing")
ONE = 1 << 16


def plain_copy(x_start, x_end, y_start, y_end, e=0, f=0, a=ONE, b=0, c=0, d=ONE, base=0):
    return Copy(x_start=x_start, x_end=x_end, y_start=y_start, y_end=y_end,
                a=a, b=b, c=c, d=d, e=e, f=f, base=base)


def image_source(image, passes=1, load_start=0, padding=0):
    height, width = image.shape
    padded = ((width + 63) // 64) * 64
    rows = np.full((passes * height, padded), padding, np.uint8)
    for index in range(passes):
        rows[index * height:(index + 1) * height, :width] = image
    return Source(load_start, rows)


def panel_bits(stroke):
    return ((stroke.words[:, :, None].astype(np.int64) >> np.arange(16)) & 1).reshape(stroke.lines, -1)


def expect_error(function, *args):
    try:
        function(*args)
    except ModelError as error:
        return str(error)
    raise AssertionError("no ModelError raised")


# --------------------------------------------------------------------
# Resampling
# --------------------------------------------------------------------

def test_identity_copies_image():
    rng = np.random.default_rng(1)
    image = rng.integers(0, 2, (20, 128), dtype=np.uint8)
    settings = Settings(image_w=128, image_h=20, panel_w=128, panel_h=16, copy_count=1)
    stroke = run_stroke(settings, [plain_copy(0, 128, 0, 16)], image_source(image))
    assert np.array_equal(panel_bits(stroke), image[:16])


def test_integer_offset_shifts_image():
    rng = np.random.default_rng(2)
    image = rng.integers(0, 2, (12, 96), dtype=np.uint8)
    settings = Settings(image_w=96, image_h=12, panel_w=96, panel_h=8, copy_count=1)
    stroke = run_stroke(settings, [plain_copy(0, 96, 0, 8, e=5 * ONE, f=3 * ONE)], image_source(image))
    bits = panel_bits(stroke)
    assert np.array_equal(bits[:, :91], image[3:11, 5:96])
    assert not bits[:, 91:].any()


def test_half_pixel_shift_gives_half_weight_at_edge():
    image = np.zeros((8, 64), np.uint8)
    image[:, :10] = 1
    copy = plain_copy(0, 64, 0, 4, e=ONE // 2)
    for threshold, bit in ((2048, 1), (2049, 0)):
        settings = Settings(image_w=64, image_h=8, panel_w=64, panel_h=4, copy_count=1, threshold=threshold)
        source = image_source(image)
        assert weight(settings, source, copy, 9, 0) == 2048
        assert weight(settings, source, copy, 8, 0) == 4096
        assert weight(settings, source, copy, 10, 0) == 0
        assert panel_bits(run_stroke(settings, [copy], source))[0, 9] == bit


def test_quarter_weights():
    image = np.zeros((4, 64), np.uint8)
    image[1, 5] = 1
    settings = Settings(image_w=64, image_h=4, panel_w=64, panel_h=1, copy_count=1)
    source = image_source(image)
    # x = 4.75, y = 0.25: p11 = (5, 1) carries fx * fy = 48 * 16
    copy = plain_copy(0, 64, 0, 1, e=4 * ONE + 3 * ONE // 4, f=ONE // 4)
    assert weight(settings, source, copy, 0, 0) == 48 * 16


def test_pixels_outside_image_read_zero():
    image = np.ones((6, 100), np.uint8)
    settings = Settings(image_w=100, image_h=6, panel_w=128, panel_h=8, copy_count=1)
    source = image_source(image, padding=1)
    stroke = run_stroke(settings, [plain_copy(0, 128, 0, 8, e=-8 * ONE, f=-1 * ONE)], source)
    bits = panel_bits(stroke)
    assert not bits[0].any()
    assert not bits[7].any()
    assert not bits[1:7, :8].any()
    assert bits[1:7, 8:108].all()
    # the padding bits past IMAGE_W are set in the band and must not show
    assert not bits[1:7, 108:].any()


def test_row_past_image_is_zero_though_next_pass_is_loaded():
    image = np.ones((5, 64), np.uint8)
    settings = Settings(image_w=64, image_h=5, panel_w=64, panel_h=1, copy_count=1)
    source = image_source(image, passes=2, load_start=65534)
    # y = 4.5 reads row 4 and row 5, whose load index holds row 0 of the next pass
    copy = plain_copy(0, 64, 0, 1, f=4 * ONE + ONE // 2, base=65534)
    assert weight(settings, source, copy, 0, 0) == 2048


def test_pixel_in_no_copy_is_zero():
    image = np.ones((4, 64), np.uint8)
    settings = Settings(image_w=64, image_h=4, panel_w=256, panel_h=2, copy_count=2, threshold=0)
    copies = [plain_copy(3, 67, 0, 2), plain_copy(80, 144, 0, 2)]
    bits = panel_bits(run_stroke(settings, copies, image_source(image)))
    assert not bits[:, :3].any() and not bits[:, 67:80].any() and not bits[:, 144:].any()
    assert bits[:, 3:67].all() and bits[:, 80:144].all()


# --------------------------------------------------------------------
# Band limit and retirement
# --------------------------------------------------------------------

def band_case(offset_rows):
    # copy 0 keeps RETIRED at P - 1, copy 1 reads rows k + 2P and k + 2P + 1
    image = np.ones((64, 128), np.uint8)
    settings = Settings(image_w=128, image_h=64, panel_w=256, panel_h=16, copy_count=2)
    copies = [plain_copy(0, 128, 0, 16), plain_copy(128, 256, 0, 16, f=offset_rows * ONE, d=2 * ONE)]
    return run_stroke(settings, copies, image_source(image))


def test_band_limit_errors_at_expected_row():
    # highest row minus RETIRED is k + P + 2, so k = 20 fails first at P = 10
    stroke = band_case(20)
    assert stroke.band_error
    assert stroke.error_row == 10 and stroke.lines == 11
    assert stroke.error_group == 8 and stroke.error_pass == 0
    assert stroke.retired[:11] == [0, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9]
    bits = panel_bits(stroke)
    assert bits[10, :128].all() and not bits[10, 128:].any()
    assert bits[9].all()


def test_band_limit_met_exactly_passes():
    stroke = band_case(14)
    assert not stroke.band_error and stroke.lines == 16
    assert stroke.worst_margin == 31


def test_retired_row_is_not_read_again():
    image = np.ones((40, 64), np.uint8)
    settings = Settings(image_w=64, image_h=40, panel_w=128, panel_h=4, copy_count=2)
    copies = [plain_copy(0, 64, 0, 2, f=10 * ONE), plain_copy(0, 64, 2, 4)]
    assert "retired" in expect_error(run_stroke, settings, copies, image_source(image))


# --------------------------------------------------------------------
# Frames, case files and the checker
# --------------------------------------------------------------------

def test_frames_round_trip():
    settings = Settings(image_w=300, image_h=37, panel_w=800, panel_h=48, copy_count=2, threshold=1234)
    copies = [plain_copy(0, 380, 0, 48, e=-30 * ONE, f=-ONE, b=-200, c=-197, base=65500),
              plain_copy(389, 790, 0, 48, e=5, f=7, a=0x17000, c=0x400, d=0x20000, base=3)]
    again, table, _ = apply_frames(settings_frames(settings, copies))
    assert again == settings
    assert table == copies


def scalar_words(settings, copies, source):
    """Per-pixel closed form with no shared code, for the committed cases."""
    def pixel(base, x, y):
        if not (0 <= x < settings.image_w and 0 <= y < settings.image_h):
            return 0
        return int(source.bits[(base + y - source.load_start) & 0xFFFF, x])

    def to_signed(value):
        value &= 0xFFFFFFFF
        return value - (1 << 32) if value & 0x80000000 else value

    lines = []
    for row in range(settings.panel_h):
        bits = [0] * settings.panel_w
        for copy in copies:
            if not copy.y_start <= row < copy.y_end:
                continue
            dy = row - copy.y_start
            for column in range(copy.x_start, copy.x_end):
                dx = column - copy.x_start
                x = to_signed(copy.e + copy.a * dx + copy.b * dy)
                y = to_signed(copy.f + copy.c * dx + copy.d * dy)
                xi, yi = x >> 16, y >> 16
                fx, fy = (x >> 10) & 63, (y >> 10) & 63
                v = ((64 - fx) * (64 - fy) * pixel(copy.base, xi, yi)
                     + fx * (64 - fy) * pixel(copy.base, xi + 1, yi)
                     + (64 - fx) * fy * pixel(copy.base, xi, yi + 1)
                     + fx * fy * pixel(copy.base, xi + 1, yi + 1))
                bits[column] = int(v >= settings.threshold)
        lines.append([sum(bits[16 * group + lane] << lane for lane in range(16))
                      for group in range(settings.line_words)])
    return np.array(lines, np.uint16)


def test_committed_cases_match_model():
    for name in CASE_NAMES:
        assert check_case(CASES / name) == [], name


def test_committed_cases_match_scalar_form():
    for name in ("small", "rows3", "edges", "abut", "stress", "band_ok"):
        _, settings, copies, source = load_case(CASES / name)
        stroke = run_stroke(settings, copies, source)
        assert np.array_equal(stroke.words, scalar_words(settings, copies, source)), name


def test_checker_rejects_wrong_expected_file(tmp_path):
    case = Path(tmp_path) / "small"
    shutil.copytree(CASES / "small", case)
    expected = (case / "expected.hex").read_text().splitlines()
    expected[37] = f"{int(expected[37], 16) ^ 0x0100:04x}"
    (case / "expected.hex").write_text("\n".join(expected) + "\n")
    problems = check_case(case)
    assert problems == [f"expected.hex: line 1 word 5: expected {int(expected[37], 16) ^ 0x0100:04x}, "
                        f"got {expected[37]}"]
    # keep the command's own summary line out of the test log
    with contextlib.redirect_stdout(io.StringIO()) as log:
        assert main([str(case)]) == 1
    assert log.getvalue().startswith(f"FAIL {case}")


def test_checker_rejects_missing_and_malformed_files(tmp_path):
    case = Path(tmp_path) / "small"
    shutil.copytree(CASES / "small", case)
    (case / "image.hex").unlink()
    assert "missing" in expect_error(check_case, case)
    shutil.copy(CASES / "small" / "image.hex", case / "image.hex")
    (case / "meta.hex").write_text((CASES / "small" / "meta.hex").read_text().replace("00000008", "8", 1))
    assert "hex digits" in expect_error(check_case, case)


def test_checker_rejects_short_capture(tmp_path):
    capture = Path(tmp_path) / "capture.hex"
    words = (CASES / "small" / "expected.hex").read_text().splitlines()[:-1]
    capture.write_text("\n".join(words) + "\n")
    problems = check_case(CASES / "small", capture)
    assert problems and "255 words, expected 256" in problems[0]


if __name__ == "__main__":
    passed = failed = 0
    for name, test in sorted((key, value) for key, value in globals().items() if key.startswith("test_")):
        try:
            if "tmp_path" in test.__code__.co_varnames[:test.__code__.co_argcount]:
                with tempfile.TemporaryDirectory() as folder:
                    test(folder)
            else:
                test()
            passed += 1
            print(f"PASS {name}")
        except Exception as error:  # report every test, then fail at the end
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
