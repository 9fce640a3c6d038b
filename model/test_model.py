import bisect
import sys
import traceback
from fractions import Fraction
from pathlib import Path

import e4m3
import make_cases
from pqd_model import PqdModel

product = e4m3.product

ONE = 0x38
TWO = 0x40
MINUS_ONE = 0xB8


def test_decode_values():
    assert e4m3.decode(0x38) == 1
    assert e4m3.decode(0x01) == Fraction(1, 512)
    assert e4m3.decode(0x08) == Fraction(1, 64)
    assert e4m3.decode(0x7E) == 448
    assert e4m3.decode(0xFE) == -448
    assert e4m3.decode(0x77) == 240
    assert e4m3.is_nan(0x7F) and e4m3.is_nan(0xFF)


def test_one_times_one():
    assert product(ONE, ONE) == 0x38


def test_exact_products():
    assert product(0x3C, TWO) == 0x44
    assert product(0x39, 0x39) == 0x3A
    assert product(0xBC, 0xC0) == 0x44


def test_tie_rounds_down_to_even():
    # 1.25 * 1.25 = 1.5625, halfway between 1.5 (mantissa 4) and 1.625 (mantissa 5)
    assert product(0x3A, 0x3A) == 0x3C


def test_tie_rounds_up_to_even():
    # 1.125 * 1.5 = 1.6875, halfway between 1.625 (mantissa 5) and 1.75 (mantissa 6)
    assert product(0x39, 0x3C) == 0x3E


def test_subnormal_tie_rounds_up_to_even():
    # 2^-9 * 1.5 lies halfway between codes 0x01 and 0x02
    assert product(0x01, 0x3C) == 0x02


def test_smallest_subnormal():
    assert product(0x01, ONE) == 0x01
    assert product(0x10, 0x18) == 0x01


def test_subnormal_to_normal():
    assert product(0x04, TWO) == 0x08
    assert product(0x07, TWO) == 0x0E


def test_underflow_to_zero():
    assert product(0x01, 0x01) == 0x00
    assert product(0x01, 0x30) == 0x00
    assert product(0x01, 0x31) == 0x01
    assert product(0x81, 0x01) == 0x80


def test_448_boundary():
    assert product(0x7E, ONE) == 0x7E
    assert product(0x76, TWO) == 0x7E
    assert product(0xFE, ONE) == 0xFE


def test_saturation_from_480():
    assert product(0x77, TWO) == 0x7E
    assert product(0xF7, TWO) == 0xFE
    assert product(0x7E, 0x7E) == 0x7E
    assert product(0x7E, 0xFE) == 0xFE


def test_nan_operands():
    assert product(0x7F, ONE) == 0x7F
    assert product(ONE, 0x7F) == 0x7F
    assert product(0xFF, ONE) == 0xFF
    assert product(ONE, 0xFF) == 0xFF
    assert product(0xFF, 0xFF) == 0x7F
    assert product(0x7F, 0x00) == 0x7F
    assert product(0x00, 0xFF) == 0xFF


def test_negative_zero():
    assert product(0x80, ONE) == 0x80
    assert product(0x00, MINUS_ONE) == 0x80
    assert product(0x80, 0x80) == 0x00
    assert product(0x80, 0xFE) == 0x00


FINITE_MAGNITUDES = [e4m3.magnitude(code) for code in range(0x7F)]


def nearest_by_search(weight, scale):
    values = FINITE_MAGNITUDES
    result_sign = (weight ^ scale) & 0x80
    if e4m3.is_nan(weight) or e4m3.is_nan(scale):
        return result_sign | 0x7F
    exact = e4m3.magnitude(weight) * e4m3.magnitude(scale)
    if exact >= values[-1]:
        return result_sign | 0x7E
    upper = bisect.bisect_left(values, exact)
    if values[upper] == exact:
        return result_sign | upper
    lower = upper - 1
    below = exact - values[lower]
    above = values[upper] - exact
    if below < above or (below == above and lower % 2 == 0):
        return result_sign | lower
    return result_sign | upper


def test_whole_table_against_search():
    mismatches = [
        (weight, scale)
        for weight in range(256)
        for scale in range(256)
        if product(weight, scale) != nearest_by_search(weight, scale)
    ]
    assert not mismatches, f"{len(mismatches)} mismatches, first {mismatches[:4]}"


def test_committed_table_is_current():
    table = Path(__file__).resolve().parent.parent / "tests" / "cases" / "e4m3_product.hex"
    lines = table.read_text().splitlines()
    assert lines == list(make_cases.product_lines())
    assert len(lines) == 65537
    assert lines[1 + 0x7740] == "7e"


def lanes_beat(words, keep=None, last=0, user=0):
    tdata = 0
    tkeep = 0
    for lane, word in words.items():
        tdata |= word << (64 * lane)
        tkeep |= 0xFF << (8 * lane)
    if keep is not None:
        tkeep = keep
    return (tdata, tkeep, last, user)


def header_word(opcode, mask, target, start, count):
    return opcode | mask << 8 | target << 16 | start << 24 | count << 32


def record_word(indices, scale, patch_position=0, patch_value=0, patch_enable=0, layout=0):
    word = indices[0] | indices[1] << 8 | indices[2] << 16 | indices[3] << 24
    word |= scale << 32
    word |= patch_position << 40 | patch_value << 45 | patch_enable << 53
    word |= layout << 54
    return word


def layout_words(selects):
    return [sum(selects[8 * n + m] << (5 * m) for m in range(8)) for n in range(4)]


def codeword(elements):
    return sum(element << (8 * e) for e, element in enumerate(elements))


def packet(opcode, mask, target, start, payload):
    beats = [lanes_beat({0: header_word(opcode, mask, target, start, len(payload))}, user=3)]
    for n, words in enumerate(payload):
        beats.append(lanes_beat(words, last=int(n == len(payload) - 1), user=1))
    return beats


def send(model, beats):
    for beat in beats:
        model.beat(*beat)


REVERSE = [31 - j for j in range(32)]
IDENTITY = list(range(32))

EXAMPLE_CODEWORDS = {
    (0, 1): [0x30 + e for e in range(8)],
    (1, 2): [0x38 + e for e in range(8)],
    (2, 3): [0xB0 + e for e in range(8)],
    (3, 4): [0x00 + e for e in range(8)],
}

# scale 2.0, patch -2.0 at weight 9, reversed layout
EXAMPLE_RECORD = record_word((1, 2, 3, 4), TWO, patch_position=9, patch_value=0xC0, patch_enable=1, layout=1)
EXAMPLE_TILE = int("38393a3b3c3d3e3f" "40c0424344454647" "b8b9babbbcbdbebf" "00020406080a0c0e", 16)


def loaded_model(mask=0b1001):
    model = PqdModel()
    for (bank, address), elements in EXAMPLE_CODEWORDS.items():
        word = codeword(elements)
        send(model, packet(1, mask, bank, address, [{lane: word for lane in range(8)}]))
    for layout, selects in ((0, IDENTITY), (1, REVERSE)):
        payload = [{lane: word for lane in range(8)} for word in layout_words(selects)]
        send(model, packet(2, mask, layout, 0, payload))
    return model


def record_beat(lanes=(0, 3), last=0):
    return lanes_beat({lane: EXAMPLE_RECORD for lane in lanes}, last=last)


def tile_counts(model):
    return [len(slice_model.tiles) for slice_model in model.slices]


def test_configuration_then_record():
    model = loaded_model()
    send(model, [record_beat()])
    result = model.result()
    assert result.tiles[0] == [EXAMPLE_TILE]
    assert result.tiles[3] == [EXAMPLE_TILE]
    assert result.tiles[1] == []
    assert result.malformed_count == 0
    assert result.config_count == 6


def test_identity_layout_without_patch():
    model = loaded_model()
    send(model, [lanes_beat({0: record_word((1, 2, 3, 4), ONE)})])
    expected = int("0706050403020100" "b7b6b5b4b3b2b1b0" "3f3e3d3c3b3a3938" "3736353433323130", 16)
    assert model.slices[0].tiles == [expected]


def test_repeated_sources():
    model = loaded_model()
    payload = [{0: word} for word in layout_words([9] * 32)]
    send(model, packet(2, 0b1, 2, 0, payload))
    send(model, [lanes_beat({0: record_word((1, 2, 3, 4), ONE, 9, 0x7E, 1, 2)})])
    assert model.slices[0].tiles == [int("7e" * 32, 16)]


def test_zero_keep_lane_carries_nothing():
    model = loaded_model()
    send(model, [lanes_beat({0: EXAMPLE_RECORD, 3: EXAMPLE_RECORD}, keep=0xFF)])
    assert tile_counts(model) == [1, 0, 0, 0, 0, 0, 0, 0]
    assert model.malformed_count == 0


def test_unwritten_codeword_gives_undefined_tile():
    model = loaded_model()
    send(model, [lanes_beat({0: record_word((1, 2, 3, 99), ONE)})])
    assert model.slices[0].tiles == [None]


def expect_drop_to_tlast(model, bad_beat, reason):
    before = tile_counts(model)[0]
    malformed = model.malformed_count
    send(model, [bad_beat, record_beat(), record_beat(last=1)])
    assert model.last_fault == reason, model.last_fault
    assert model.malformed_count == malformed + 1
    assert tile_counts(model)[0] == before
    send(model, [record_beat()])
    assert model.slices[0].tiles[-1] == EXAMPLE_TILE
    assert tile_counts(model)[0] == before + 1


def expect_single_drop(model, bad_beat, reason):
    before = tile_counts(model)[0]
    malformed = model.malformed_count
    send(model, [bad_beat, record_beat()])
    assert model.last_fault == reason, model.last_fault
    assert model.malformed_count == malformed + 1
    assert tile_counts(model)[0] == before + 1


def test_malformed_tuser_10():
    model = loaded_model()
    expect_drop_to_tlast(model, lanes_beat({0: EXAMPLE_RECORD}, user=2), "tuser 2'b10")
    expect_single_drop(model, lanes_beat({0: EXAMPLE_RECORD}, last=1, user=2), "tuser 2'b10")
    assert model.malformed_count == 2


def test_malformed_partial_record_keep():
    model = loaded_model()
    bad = lanes_beat({0: EXAMPLE_RECORD, 5: EXAMPLE_RECORD}, keep=0xFF | 0x7F << 40)
    expect_drop_to_tlast(model, bad, "partial tkeep on a record lane")
    bad_last = lanes_beat({0: EXAMPLE_RECORD}, keep=0x0F, last=1)
    expect_single_drop(model, bad_last, "partial tkeep on a record lane")


def test_malformed_record_inside_packet():
    model = loaded_model()
    beats = packet(1, 0b1, 0, 10, [{0: 0x1111}, {0: 0x2222}])
    send(model, beats[:2])
    expect_drop_to_tlast(model, record_beat(), "record beat inside a packet")
    assert model.slices[0].codebooks[0][10] == 0x1111
    assert model.slices[0].codebooks[0][11] is None
    assert model.config_count == 6


def test_malformed_payload_without_header():
    model = PqdModel()
    send(model, [lanes_beat({0: 1}, user=1), lanes_beat({0: 2}, last=1, user=1)])
    assert model.last_fault == "payload beat outside a packet"
    assert model.malformed_count == 1
    assert model.state == model.IDLE


def test_malformed_payload_after_last():
    model = loaded_model()
    expect_drop_to_tlast(model, lanes_beat({0: 5}, user=1), "payload beat outside a packet")


def test_malformed_header_inside_packet():
    model = loaded_model()
    send(model, packet(1, 0b1, 0, 20, [{0: 0xA}, {0: 0xB}, {0: 0xC}])[:2])
    header = lanes_beat({0: header_word(1, 0b1, 0, 30, 1)}, user=3)
    expect_drop_to_tlast(model, header, "header inside a packet")
    assert model.slices[0].codebooks[0][20] == 0xA
    assert model.slices[0].codebooks[0][21] is None
    assert model.slices[0].codebooks[0][30] is None


def test_malformed_header_fields():
    cases = [
        (lanes_beat({0: header_word(1, 1, 0, 0, 1)}, keep=0x7F, user=3), "partial tkeep on the header lane"),
        (lanes_beat({0: header_word(0, 1, 0, 0, 1)}, user=3), "unknown opcode"),
        (lanes_beat({0: header_word(3, 1, 0, 0, 1)}, user=3), "unknown opcode"),
        (lanes_beat({0: header_word(0xF, 1, 0, 0, 1)}, user=3), "unknown opcode"),
        (lanes_beat({0: header_word(1, 1, 0, 0, 0)}, user=3), "count of zero"),
        (lanes_beat({0: header_word(1, 1, 0, 255, 2)}, user=3), "codebook words past address 255"),
        (lanes_beat({0: header_word(1, 1, 0, 0, 257)}, user=3), "codebook words past address 255"),
        (lanes_beat({0: header_word(2, 1, 0, 1, 4)}, user=3), "layout start not zero"),
        (lanes_beat({0: header_word(2, 1, 0, 0, 3)}, user=3), "layout count not four"),
        (lanes_beat({0: header_word(2, 1, 0, 0, 5)}, user=3), "layout count not four"),
    ]
    for bad, reason in cases:
        expect_drop_to_tlast(loaded_model(), bad, reason)
    header_last = lanes_beat({0: header_word(1, 1, 0, 0, 1)}, last=1, user=3)
    expect_single_drop(loaded_model(), header_last, "header carries tlast")


def test_header_limits_accepted():
    model = loaded_model()
    send(model, packet(1, 0b1, 2, 255, [{0: 0x77}]))
    send(model, packet(1, 0b1, 3, 0, [{0: n} for n in range(256)]))
    assert model.malformed_count == 0
    assert model.slices[0].codebooks[2][255] == 0x77
    assert model.slices[0].codebooks[3][200] == 200
    assert model.config_count == 8


def test_header_reserved_and_other_lanes_ignored():
    model = loaded_model()
    word = header_word(1, 0b1, 0, 40, 1) | 0xF0 | 0xFC << 16 | 0x7FFFFF << 41
    send(model, [lanes_beat({0: word, 1: 0}, keep=0x0FFF, user=3), lanes_beat({0: 0x55}, last=1, user=1)])
    assert model.malformed_count == 0
    assert model.slices[0].codebooks[0][40] == 0x55


def test_malformed_partial_keep_on_selected_payload_lane():
    model = loaded_model()
    send(model, packet(1, 0b1001, 0, 50, [{0: 1, 3: 1}, {0: 2, 3: 2}])[:2])
    bad = lanes_beat({0: 2, 3: 2}, keep=0xFF | 0xF0 << 24, last=1, user=1)
    expect_single_drop(model, bad, "partial tkeep on a selected payload lane")
    assert model.slices[3].codebooks[0][50] == 1
    assert model.slices[3].codebooks[0][51] is None
    assert model.slices[0].codebooks[0][51] is None


def test_partial_keep_on_unselected_payload_lane():
    model = loaded_model()
    send(model, [lanes_beat({0: header_word(1, 0b1, 0, 60, 1)}, user=3)])
    send(model, [lanes_beat({0: 0x99, 2: 0x98}, keep=0xFF | 0x01 << 16, last=1, user=1)])
    assert model.malformed_count == 0
    assert model.slices[0].codebooks[0][60] == 0x99
    assert model.slices[2].codebooks[0][60] is None


def test_malformed_early_tlast():
    model = loaded_model()
    send(model, packet(1, 0b1, 1, 70, [{0: 7}, {0: 8}, {0: 9}])[:2])
    expect_single_drop(model, lanes_beat({0: 8}, last=1, user=1), "tlast before the last payload beat")
    assert model.slices[0].codebooks[1][70] == 7
    assert model.slices[0].codebooks[1][71] is None
    assert model.config_count == 6


def test_malformed_missing_tlast():
    model = loaded_model()
    send(model, packet(1, 0b1, 1, 80, [{0: 7}, {0: 8}])[:2])
    expect_drop_to_tlast(model, lanes_beat({0: 8}, user=1), "no tlast on the last payload beat")
    assert model.slices[0].codebooks[1][80] == 7
    assert model.slices[0].codebooks[1][81] is None
    assert model.config_count == 6


def test_truncated_layout_leaves_committed_layout():
    model = loaded_model()
    payload = [{0: word} for word in layout_words(IDENTITY)]
    send(model, packet(2, 0b1, 1, 0, payload)[:3])
    send(model, [lanes_beat(payload[2], last=1, user=1)])
    assert model.malformed_count == 1
    send(model, [record_beat()])
    assert model.slices[0].tiles[-1] == EXAMPLE_TILE
    assert model.slices[0].layouts[1] == REVERSE


def test_core_reset_inside_packet():
    model = loaded_model()
    send(model, [record_beat()])
    send(model, packet(1, 0b1, 0, 1, [{0: 0x1}, {0: 0x2}, {0: 0x3}])[:2])
    model.core_reset()
    assert model.malformed_count == 0
    assert model.config_count == 0
    assert model.slices[0].staged == [None, None, None]

    send(model, [lanes_beat({0: 0x2}, user=1)])
    assert model.last_fault == "payload beat outside a packet"
    send(model, [lanes_beat({0: 0x3}, last=1, user=1), record_beat()])
    assert model.malformed_count == 1
    assert model.slices[0].codebooks[0][1] == 0x1
    assert model.slices[0].codebooks[0][2] is None
    assert model.slices[0].codebooks[1][2] == codeword(EXAMPLE_CODEWORDS[(1, 2)])
    assert model.slices[0].layouts[1] == REVERSE
    assert model.slices[0].reset_points == [1]


def test_core_reset_discards_staged_layout_words():
    model = loaded_model()
    payload = [{0: word} for word in layout_words(IDENTITY)]
    send(model, packet(2, 0b1, 1, 0, payload)[:4])
    assert model.slices[0].staged[2] is not None
    model.core_reset()
    assert model.slices[0].staged == [None, None, None]
    assert model.slices[0].layouts[1] == REVERSE


def test_bist_clears_codebooks_and_keeps_layouts():
    model = loaded_model()
    model.bist()
    send(model, [lanes_beat({0: record_word((1, 2, 3, 4), MINUS_ONE, layout=1)})])
    assert model.slices[0].tiles == [int("80" * 32, 16)]
    assert model.slices[0].layouts[1] == REVERSE
    assert model.config_count == 6


def test_aborted_bist_leaves_codebooks_undefined():
    model = loaded_model()
    model.bist(aborted=True)
    assert model.config_count == 0
    send(model, [record_beat()])
    assert model.slices[0].tiles == [None]


def test_empty_mask_completes_packet():
    model = loaded_model()
    send(model, packet(1, 0, 0, 1, [{0: 0x42}]))
    assert model.config_count == 7
    assert model.slices[0].codebooks[0][1] == codeword(EXAMPLE_CODEWORDS[(0, 1)])


def test_counters_wrap():
    model = PqdModel()
    for _ in range(65537):
        model.beat(0, 0, 1, 2)
    assert model.malformed_count == 1


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAILED {name}")
            traceback.print_exc(limit=2)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
