import pathlib
import re
import subprocess
import sys

import numpy as np
import pytest

from combiner import to_signed
from stimulus import Xorshift32, symbol_samples
from stream import (PRBS, SYMBOL_BEATS, WeightSet, WindowCredits, closes_window, decode_ingress_tag,
                    group_of, ingress_tag, marked_symbols, merge_round_robin, opens_window,
                    partition_egress, partition_of, run_egress, split_merged, starts_slot, symbol_egress,
                    symbol_tags, symbol_weight_sets, symbol_windows, tag_expectations)


# Steering

def test_partition_mapping():
    for prb in range(PRBS):
        assert partition_of(prb) == group_of(prb) % 4
    assert group_of(271) == 33 and group_of(272) == 34 and partition_of(272) == 2
    assert [partition_of(prb) for prb in (0, 7, 8, 15, 16, 24, 31, 32)] == [0, 0, 1, 1, 2, 3, 3, 0]


def test_ingress_tags():
    tags = symbol_tags(5, muted_next=True)
    assert len(tags) == SYMBOL_BEATS == 26208
    assert tags[0] == 5 << 16 | 1 << 20
    assert decode_ingress_tag(int(tags[97])) == {"prb": 1, "port": 0, "pair": 1, "symbol": 5, "muted_next": 1}
    assert decode_ingress_tag(int(tags[-1])) == {"prb": 272, "port": 15, "pair": 5, "symbol": 5, "muted_next": 1}
    assert ingress_tag(272, 15, 5, 13) == 0x0DBF10


# Window boundaries

def test_windows_of_a_symbol():
    windows = symbol_windows()
    assert len(windows) == 69
    assert windows[-1] == (2, 34, 272, 1)
    assert all(window.prbs == 4 for window in windows[:-1])
    assert [sum(w.prbs for w in windows if w.partition == p) for p in range(4)] == [72, 72, 65, 64]


def test_window_open_and_close_beats():
    tags = [int(tag) for tag in symbol_tags(0)]
    opens = [index for index, tag in enumerate(tags) if opens_window(tag)]
    closes = [index for index, tag in enumerate(tags) if closes_window(tag)]
    assert len(opens) == len(closes) == 69
    assert opens[:2] == [0, 384] and closes[:2] == [383, 767]
    assert opens[-1] == 272 * 96 and closes[-1] == SYMBOL_BEATS - 1
    assert not opens_window(ingress_tag(1, 0, 0, 0)) and not closes_window(ingress_tag(3, 15, 4, 0))


def test_credits_limit_two_open_windows():
    credits = WindowCredits()
    for prb in (0, 4):
        credits.send(ingress_tag(prb, 0, 0, 0))
    assert not credits.can_send(ingress_tag(32, 0, 0, 0))
    assert credits.can_send(ingress_tag(33, 0, 0, 0))
    assert credits.can_send(ingress_tag(8, 0, 0, 0))
    with pytest.raises(ValueError):
        credits.send(ingress_tag(32, 0, 0, 0))
    credits.release(0)
    credits.send(ingress_tag(32, 0, 0, 0))
    with pytest.raises(ValueError):
        credits.release(1)


def test_credits_over_a_symbol():
    credits = WindowCredits()
    for tag in symbol_tags(0):
        credits.send(int(tag))
        if closes_window(int(tag)):
            credits.release(partition_of(int(tag) & 0x1FF))
    assert credits.credits == [2, 2, 2, 2]


# Egress order

def random_weights(seed):
    rng = np.random.default_rng(seed)
    real, imag = rng.integers(-512, 512, (2, 35, 8, 16))
    return WeightSet(real, imag, rng.integers(0, 4, 35))


def tag_fields(tag):
    return tag & 0x1FF, tag >> 9 & 0xF, tag >> 13 & 3, tag >> 15 & 0xF


def test_partition_order_is_subcarrier_order():
    samples = symbol_samples(Xorshift32(3))
    per_partition = symbol_egress(7, samples, random_weights(1), 2)
    assert [len(beats) for beats in per_partition] == [72 * 48, 72 * 48, 65 * 48, 64 * 48]
    for partition, beats in enumerate(per_partition):
        keys = [tag_fields(tag) for tag, _, _ in beats]
        assert keys == sorted(keys)
        assert all(partition_of(prb) == partition and symbol == 7 for prb, _, _, symbol in keys)
    assert tag_fields(per_partition[2][-1][0]) == (272, 11, 3, 7)


def test_zero_output_without_weights():
    beats = partition_egress(1, 0, symbol_samples(Xorshift32(3)), None, 0)
    assert len(beats) == 72 * 48 and not any(data for _, data, _ in beats)


def test_run_follows_generator_and_swap():
    first, second = random_weights(1), random_weights(2)
    symbols = [13, 0, 1]
    per_partition = run_egress(symbols, 11, [first, second], [None, 0, 1], 2)
    generator = Xorshift32(11)
    expected = [[] for _ in range(4)]
    for symbol, weights in zip(symbols, [None, first, second]):
        for partition, beats in enumerate(symbol_egress(symbol, symbol_samples(generator), weights, 2)):
            expected[partition] += beats
    assert per_partition == expected
    assert not any(data for _, data, _ in per_partition[0][:3456])
    assert tag_fields(per_partition[3][-1][0]) == (255, 11, 3, 1)


# Merge

def test_round_robin_merge_keeps_packets():
    per_partition = symbol_egress(0, symbol_samples(Xorshift32(5)), random_weights(2), 3)
    merged = merge_round_robin(per_partition)
    assert [tag_fields(merged[4 * n][0])[0] for n in range(5)] == [0, 8, 16, 24, 0]
    assert split_merged(merged) == per_partition
    expected = tag_expectations(per_partition)
    assert all(expected[tag] == [data] for tag, data, _ in merged)


def test_broken_packet_detected():
    per_partition = symbol_egress(0, symbol_samples(Xorshift32(5)), None, 0)
    merged = merge_round_robin(per_partition)
    merged[3], merged[4] = merged[4], merged[3]
    with pytest.raises(ValueError):
        split_merged(merged)
    with pytest.raises(ValueError):
        split_merged(merge_round_robin(per_partition)[:-1])


# Bank swap

def slot_symbols(first, count):
    return [(first + n) % 14 for n in range(count)]


def start(index):
    return index * SYMBOL_BEATS


def test_swap_at_next_symbol_zero():
    symbols = slot_symbols(10, 20)
    marks = marked_symbols(symbols, strobes=[start(1) + 50], ready=[10])
    assert marks == [4]
    assert symbol_weight_sets(20, marks) == [None] * 4 + [0] * 16


def test_strobe_at_symbol_start_counts():
    assert marked_symbols(slot_symbols(13, 3), strobes=[start(1)], ready=[0]) == [1]


def test_strobe_during_symbol_zero_waits_a_slot():
    symbols = slot_symbols(0, 30)
    assert marked_symbols(symbols, strobes=[start(0) + 1], ready=[0]) == [14]
    assert marked_symbols(symbols, strobes=[start(0) + 1, start(14)], ready=[0]) == [14]


def test_strobe_without_ready_set_does_nothing():
    symbols = slot_symbols(0, 30)
    assert marked_symbols(symbols, strobes=[start(3)], ready=[start(5)]) == []
    assert marked_symbols(symbols, strobes=[start(3), start(13)], ready=[start(5)]) == [14]


def test_slot_starts():
    symbols = [5, 6, 13, 1, 2, 2, 0]
    assert [starts_slot(symbols, index) for index in range(len(symbols))] == [True, False, False, True, False,
                                                                             True, True]


def test_swap_at_first_symbol_when_symbol_zero_is_muted():
    symbols = [11, 12, 13, 1, 2, 3]
    assert marked_symbols(symbols, strobes=[start(1) + 50], ready=[10]) == [3]


def test_first_symbol_since_reset_starts_a_slot():
    assert marked_symbols([6, 7, 8], strobes=[0], ready=[0]) == [0]
    assert marked_symbols([6, 7, 8], strobes=[1], ready=[0]) == []


def test_late_strobe_in_a_slot_with_muted_start():
    symbols = [12, 13, 2, 3, 4, 0, 1]
    assert marked_symbols(symbols, strobes=[start(2) + 1], ready=[0]) == [5]


def test_rising_numbers_across_a_muted_slot_hide_it():
    symbols = [3, 4, 9, 10, 0]
    assert marked_symbols(symbols, strobes=[start(1) + 10], ready=[0]) == [4]


def test_double_strobe_and_strobe_while_marking():
    symbols = slot_symbols(0, 44)
    assert marked_symbols(symbols, strobes=[start(12), start(13)], ready=[0]) == [14]

    # a second set ready once every partition has its marked beat
    marked_end = start(14) + 24 * 96
    marks = marked_symbols(symbols, strobes=[start(12), marked_end, start(27)], ready=[0, marked_end + 1])
    assert marks == [14, 28]
    with pytest.raises(ValueError):
        marked_symbols(symbols, strobes=[start(12)], ready=[0, marked_end])
    assert symbol_weight_sets(30, marks)[27:] == [0, 1, 1]


# Case files

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
SET_NAMES = ("typical", "tiny", "fullscale", "illcond", "correlated")


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by python3 model/gen_cases.py")
    return lines[0], [int(line, 16) for line in lines[1:]]


@pytest.mark.parametrize("name", SET_NAMES)
def test_case_file_sizes(name):
    for prefix, count, digits in (("srs", 2240, 12), ("weights", 4480, 5), ("exponents", 35, 2), ("comb", 1536, 22)):
        lines = (CASES / f"{prefix}_{name}.hex").read_text().splitlines()
        assert len(lines) == count + 1
        assert all(len(line) == digits for line in lines[1:])


@pytest.mark.parametrize("name", SET_NAMES)
def test_comb_file_matches_weight_files(name):
    header, comb = read_hex(CASES / f"comb_{name}.hex")
    seed = int(re.search(r"seed (\d+)", header).group(1))
    out_shift = int(re.search(r"OUT_SHIFT (\d+)", header).group(1))
    words = np.array(read_hex(CASES / f"weights_{name}.hex")[1]).reshape(35, 8, 16)
    exponent = np.array(read_hex(CASES / f"exponents_{name}.hex")[1])
    weights = WeightSet(to_signed(words, 10), to_signed(words >> 10, 10), exponent)

    per_partition = symbol_egress(0, symbol_samples(Xorshift32(seed)), weights, out_shift)
    expected = [tag << 64 | data for beats in per_partition for tag, data, _ in beats if tag & 0x1FF < 32]
    assert comb == expected


def test_case_generator_reproduces_committed_files():
    result = subprocess.run([sys.executable, "model/gen_cases.py", "--check"], cwd=CASES.parents[1],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("name", SET_NAMES)
def test_case_files_agree_with_gs_formats(name):
    import gen_cases
    import gs

    srs = read_hex(CASES / f"srs_{name}.hex")[1]
    words = read_hex(CASES / f"weights_{name}.hex")[1]
    exponent = read_hex(CASES / f"exponents_{name}.hex")[1]
    h_real, h_imag = gen_cases.channel(name, gen_cases.SETS[name][0])
    for group in (0, 2, 34):
        assert srs[64 * group:64 * group + 64] == gs.srs_beats(h_real[group] + 1j * h_imag[group])
        flat = words[128 * group:128 * group + 128]
        mantissa = to_signed(flat, 10) + 1j * to_signed(np.array(flat) >> 10, 10)
        assert gs.unpack_rows(gs.pack_rows(mantissa.reshape(8, 16), exponent[group]))[1] == exponent[group]
        assert np.array_equal(gs.zf_weights(h_real[group] + 1j * h_imag[group])[0].reshape(-1), mantissa)
