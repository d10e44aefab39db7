import re
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import otl_model as m

REPO = Path(__file__).resolve().parent.parent
ROUND_TRIP_FRAMES = 46


# STIMULUS FOR ONE LOGICAL LANE

def lane_stream(lane_frames, lane_id, seed=7, offset_bits=0, misses=(), llm=None, extra=None):
    rng = np.random.default_rng(seed)
    data = rng.integers(0, 256, lane_frames * m.LANE_FRAME_BYTES + 64, dtype=np.uint8)
    llm = llm or {}
    for j in range(lane_frames + 1):
        at = j * m.LANE_FRAME_BYTES
        data[at:at + 6] = [0xF6, 0xF6, 0xF6, 0x28, 0x28, llm.get(j, (lane_id + 20 * j) % 240)]
        if j in misses:
            data[at + 2] ^= 0x10
    for at, value in (extra or {}).items():
        data[at:at + len(value)] = value
    junk = rng.integers(0, 2, offset_bits, dtype=np.uint8)
    return np.concatenate([junk, np.unpackbits(data)])


def fas_bit(j, offset_bits=0):
    return offset_bits + 8 * (j * m.LANE_FRAME_BYTES + 1)


def names(framing, name):
    return [(bit, value) for bit, event, value in framing.events if event == name]


# SOURCE AND DISTRIBUTION

def test_source_frames_and_rebuilt_stream():
    frames = m.make_frames(3, seed=4, first_frame=238)
    assert frames.shape == (3, 16320)
    assert [list(f[:5]) for f in frames] == [[0xF6, 0xF6, 0xF6, 0x28, 0x28]] * 3
    assert list(frames[:, 5]) == [238, 239, 0]
    assert list(frames[:, 6]) == [238, 239, 240]

    words, sof = m.rebuilt_stream(frames)
    assert words.shape == (3 * 1020, 16)
    assert list(np.flatnonzero(sof)) == [0, 1020, 2040]
    assert list(words[1020, :7]) == [0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28, 239]
    assert np.array_equal(words[1021], frames[1, 16:32])


def test_block_b_of_frame_k_goes_to_lane_b_plus_k():
    first = 37
    frames = m.make_frames(2, seed=9, first_frame=first)
    lanes = m.distribute(frames, first)
    assert all(len(lane) == 2 * 816 for lane in lanes)
    for i in range(2):
        k = first + i
        for b in range(1020):
            lane = (b + k) % 20
            at = (i * 51 + b // 20) * 16
            assert np.array_equal(lanes[lane][at:at + 16], frames[i, 16 * b:16 * b + 16])
        fas_lane = lanes[k % 20][i * 816:i * 816 + 6]
        assert list(fas_lane) == [0xF6, 0xF6, 0xF6, 0x28, 0x28, k % 240]


def test_rotation_rule_rebuilds_twenty_frames():
    frames = m.make_frames(20, seed=3, first_frame=0)
    lanes = [lane.reshape(-1, 8) for lane in m.distribute(frames, 0)]

    # frame 0 is the FAS frame of lane 0, so every lane's word w is at P = w
    rows = []
    for position in range(0, m.POS_MODULUS, 2):
        order = m.column_lanes(position)
        rows.append(np.concatenate([lanes[lane][position:position + 2].reshape(1, 16) for lane in order]))
    assert np.array_equal(np.concatenate(rows).reshape(-1), frames.reshape(-1))
    assert m.column_lanes(0) == list(range(20))
    assert m.column_lanes(102 * 5 + 20)[0] == 5
    assert m.column_lanes(102 * 19 + 100)[:2] == [19, 0]


def test_bit_order_of_streams():
    values = [0xA5, 0x3C, 0xF0, 0x81, 0x5A]
    word = 0
    for s, value in enumerate(values):
        for k in range(8):
            if value >> (7 - k) & 1:
                word |= 1 << (39 - s - 5 * k)
    streams = m.demultiplex(np.array([word], dtype=np.uint64))
    assert [int(np.packbits(bits)[0]) for bits in streams] == values


def test_line_round_trip_without_skew():
    config = m.LineConfig([[5 * n + q for q in range(5)] for n in range(4)], [0, 0, 0, 0])
    frames = m.make_frames(1, seed=2)
    lanes = m.distribute(frames)
    words = m.to_line(lanes, config)
    for n in range(4):
        streams = m.demultiplex(words[n])
        for q in range(5):
            assert np.array_equal(np.packbits(streams[q]), lanes[5 * n + q])


# FRAME ALIGNER

@pytest.mark.parametrize("offset", range(8))
def test_search_finds_every_bit_offset(offset):
    bits = lane_stream(3, lane_id=11, offset_bits=offset + 8 * 3)
    framing = m.frame_stream(bits)
    assert names(framing, "candidate")[0][0] == fas_bit(0, offset + 24)
    assert names(framing, "in_frame") == [(fas_bit(1, offset + 24), 11)]
    assert framing.in_frame and framing.lane_id == 11


def test_confirm_fails_on_a_missing_fas():
    framing = m.frame_stream(lane_stream(5, lane_id=3, misses={1}))
    assert names(framing, "confirm_failed")[0][0] == fas_bit(1)
    assert names(framing, "in_frame") == [(fas_bit(3), 3)]
    assert framing.fas_errors == 0


def test_confirm_fails_on_llm_of_240_or_more():
    framing = m.frame_stream(lane_stream(5, lane_id=3, llm={1: 243}))
    assert names(framing, "confirm_failed") == [(fas_bit(1), 243)]
    assert names(framing, "in_frame") == [(fas_bit(3), 3)]


def test_false_pattern_in_payload_costs_one_lane_frame():
    clean = m.frame_stream(lane_stream(5, lane_id=8, misses={0}))
    false = m.frame_stream(lane_stream(5, lane_id=8, misses={0}, extra={5000: [0xF6, 0xF6, 0x28, 0x28]}))
    assert names(clean, "in_frame") == [(fas_bit(2), 8)]
    assert names(false, "candidate")[0][0] == 8 * 5000
    assert names(false, "in_frame") == [(fas_bit(3), 8)]


def test_four_misses_keep_frame():
    framing = m.frame_stream(lane_stream(9, lane_id=4, misses={2, 3, 4, 5}))
    assert framing.fas_errors == 4
    assert framing.oof_events == 0
    assert len(framing.segments) == 1 and framing.in_frame


def test_five_misses_lose_frame_and_search_again():
    framing = m.frame_stream(lane_stream(10, lane_id=4, misses={2, 3, 4, 5, 6}))
    assert framing.fas_errors == 5
    assert framing.oof_events == 1
    assert names(framing, "out_of_frame") == [(fas_bit(6) + 32, "misses")]
    assert names(framing, "in_frame") == [(fas_bit(1), 4), (fas_bit(8), 4)]
    assert framing.segments[0].end == fas_bit(6) + 32


def test_misses_must_be_consecutive():
    framing = m.frame_stream(lane_stream(12, lane_id=4, misses={2, 3, 4, 5, 7, 8, 9, 10}))
    assert framing.fas_errors == 8
    assert framing.oof_events == 0 and framing.in_frame


def test_single_llm_mismatch_keeps_lane_id():
    framing = m.frame_stream(lane_stream(6, lane_id=6, llm={3: 9}))
    assert framing.llm_mismatches == 1
    assert framing.lane_id == 6 and framing.segments[0].changes == []


def test_two_consecutive_llm_values_change_lane_id():
    framing = m.frame_stream(lane_stream(6, lane_id=6, llm={3: 29, 4: 49, 5: 69, 6: 89}))
    assert framing.llm_mismatches == 2
    assert framing.segments[0].changes == [(fas_bit(4), 9)]
    assert framing.lane_id == 9


def test_different_llm_values_do_not_change_lane_id():
    framing = m.frame_stream(lane_stream(6, lane_id=6, llm={3: 9, 4: 10}))
    assert framing.llm_mismatches == 2
    assert framing.lane_id == 6


def test_llm_values_split_by_a_miss_do_not_change_lane_id():
    framing = m.frame_stream(lane_stream(7, lane_id=6, llm={3: 9, 5: 9}, misses={4}))
    assert framing.llm_mismatches == 2 and framing.fas_errors == 1
    assert framing.lane_id == 6


def test_llm_out_of_range_in_frame_is_a_mismatch_only():
    framing = m.frame_stream(lane_stream(6, lane_id=6, llm={3: 246, 4: 246}))
    assert framing.llm_mismatches == 2
    assert framing.lane_id == 6 and framing.fas_errors == 0


def test_llm_wraps_at_240_without_mismatch():
    framing = m.frame_stream(lane_stream(15, lane_id=7))
    assert framing.llm_mismatches == 0 and framing.fas_errors == 0
    assert framing.lane_id == 7


def test_reset_forces_out_of_frame_at_once():
    bits = lane_stream(6, lane_id=2)
    reset = fas_bit(2) + 4000
    framing = m.frame_stream(bits, [reset])
    assert names(framing, "out_of_frame") == [(reset, "reset")]
    assert names(framing, "in_frame") == [(fas_bit(1), 2), (fas_bit(4), 2)]


def test_no_word_rule_counts_idle_rx_cycles():
    words = np.zeros(400, dtype=np.uint64)
    for gap, expected in ((38, False), (41, True)):
        valid = np.ones(400, bool)
        valid[100:100 + gap] = False
        _, _, resets = m.front_end(m.PhyInput(words, valid))
        assert bool(resets) == expected
    los = np.zeros(400, bool)
    los[200] = True
    _, _, resets = m.front_end(m.PhyInput(words, None, los))
    assert resets == [(200, pytest.approx(200 * m.RX_PERIOD_NS))]


# ROUND TRIP THROUGH THE DESKEW

def assert_clean(reception, report):
    assert report["ok"], report["errors"]
    assert report["frames"] >= 4
    assert reception.overruns == 0 and reception.loss_of_alignment == 0


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_round_trip_with_400ns_between_physical_lanes(seed):
    _, config, reception, report = m.run_case(ROUND_TRIP_FRAMES, seed, phy_skew_ns=400.0)
    delays = [d * m.RX_PERIOD_NS / 40 for d in config.phy_delay_bits]
    assert max(delays) - min(delays) > 370.0
    assert_clean(reception, report)
    assert reception.max_lead <= 40
    assert reception.line_gbps() >= 111.8


def test_round_trip_with_400ns_between_logical_lanes():
    _, _, reception, report = m.run_case(ROUND_TRIP_FRAMES, 4, phy_skew_ns=0.0, lane_skew_ns=400.0)
    assert_clean(reception, report)


def test_round_trip_at_exactly_400ns():
    assignment = [[19 - (5 * n + q) for q in range(5)] for n in range(4)]
    delays = [13, m.ns_to_phy_bits(400.0) + 13, 21, 39]
    config = m.LineConfig(assignment, delays, first_frame=231)
    _, _, reception, report = m.run_case(ROUND_TRIP_FRAMES, 5, config=config)
    assert_clean(reception, report)
    assert 34 <= reception.max_lead <= 40


@pytest.mark.parametrize("offsets", [[0, 0, 0, 0], [1, 2, 3, 4], [39, 8, 17, 26]])
def test_round_trip_lane_orders_and_offsets(offsets):
    rng = np.random.default_rng(sum(offsets))
    order = rng.permutation(20)
    assignment = [list(map(int, order[5 * n:5 * n + 5])) for n in range(4)]
    config = m.LineConfig(assignment, offsets, first_frame=int(rng.integers(0, 240)))
    _, _, reception, report = m.run_case(ROUND_TRIP_FRAMES, 6, config=config)
    assert_clean(reception, report)


def test_skew_beyond_the_buffer_overruns_and_sends_nothing():
    _, _, reception, report = m.run_case(ROUND_TRIP_FRAMES, 2, phy_skew_ns=720.0)
    assert reception.overruns >= 3
    assert reception.bursts == []
    assert reception.loss_of_alignment == 0
    assert report["ok"]


def test_slow_row_pacing_falls_behind_line_rate():
    _, _, reception, report = m.run_case(ROUND_TRIP_FRAMES, 1, row_spacing=27)
    assert reception.overruns >= 1
    assert reception.loss_of_alignment >= 1
    assert report["ok"] and report["bursts"] >= 2


def test_loss_of_signal_stops_the_output_once():
    frames, config, words = m.make_case(ROUND_TRIP_FRAMES + 2, 3, phy_skew_ns=100.0)
    los = np.zeros(len(words[2]), bool)
    los[-1600:-1590] = True
    phys = [m.PhyInput(w) for w in words]
    phys[2] = m.PhyInput(words[2], None, los)
    reception = m.receive(phys)
    report = m.compare(reception, frames)
    assert report["ok"] and report["bursts"] == 1 and report["frames"] >= 3
    assert reception.loss_of_alignment == 1
    assert [f.oof_events for f in reception.framings] == [0] * 10 + [1] * 5 + [0] * 5
    los_ns = (len(los) - 1600) * m.RX_PERIOD_NS
    assert abs(reception.bursts[0][-1].cycle * m.CORE_PERIOD_NS - los_ns) < 30.0


def test_short_gaps_are_absorbed_and_long_gaps_lose_alignment():
    frames, config, words = m.make_case(ROUND_TRIP_FRAMES + 2, 8, phy_skew_ns=0.0)
    count = len(words[0])
    gaps = {1: [(count - 2600, 38), (count - 2000, 36)], 3: [(count - 1200, 41)]}
    phys = [m.PhyInput(*m.insert_gaps(w, gaps.get(n, []))) for n, w in enumerate(words)]
    reception = m.receive(phys)
    report = m.compare(reception, frames)
    assert report["ok"] and report["bursts"] == 1 and report["frames"] >= 3
    assert reception.loss_of_alignment == 1
    assert [f.oof_events for f in reception.framings] == [0] * 15 + [1] * 5
    gap_ns = (count - 1200) * m.RX_PERIOD_NS
    assert gap_ns < reception.bursts[0][-1].cycle * m.CORE_PERIOD_NS < gap_ns + 150.0


# IDLE SEQUENCE

def test_short_enable_pulse_completes_the_drain_then_wakes():
    s = m.idle_sequence(100, 102)
    assert (s.idle_first, s.drain_first, s.drain_last) == (101, 103, 136)
    assert (s.exit_cycle, s.wake_first, s.idle_last) == (137, 138, 153)
    assert s.idle_last - s.idle_first + 1 == 53
    assert [m.idle_status(c, 100, 102) for c in (100, 101, 153, 154)] == [False, True, True, False]


def test_request_past_the_drain_sets_the_exit():
    assert m.idle_sequence(0, 37).idle_last == 53
    assert m.idle_sequence(0, 38).idle_last == 54
    assert m.idle_sequence(0, 206).idle_last == 222


def test_drain_waits_for_the_last_word_of_a_row():
    s = m.idle_sequence(0, 5000, last_word=15)
    assert (s.drain_first, s.drain_last) == (17, 50)
    assert m.idle_sequence(0, 5000, last_word=0).drain_first == 3


# DERIVED FIGURES

def test_figures_at_the_planned_width():
    f = m.derived_figures()
    assert f["otu4_gbps"] == pytest.approx(111.81, abs=0.005)
    assert f["phy_lane_gbps"] == pytest.approx(27.95, abs=0.005)
    assert f["logical_lane_gbps"] == pytest.approx(5.59, abs=0.005)
    assert f["phy_word_mhz"] == pytest.approx(698.8, abs=0.05)
    assert f["locked_word_mhz"] == pytest.approx(699.0, abs=0.05)
    assert f["locked_over_nominal_pct"] == pytest.approx(0.03, abs=0.005)
    assert f["core_cycles_per_buffer_word"] == pytest.approx(12.9, abs=0.05)
    assert f["out_bits_per_cycle"] == pytest.approx(99.4, abs=0.05)
    assert f["out_word_pct"] == pytest.approx(77.65, abs=0.005)
    assert f["row_cycles_needed"] == pytest.approx(25.76, abs=0.005)
    assert f["row_cycles_needed_locked"] == pytest.approx(25.75, abs=0.005)
    assert f["position_span_us"] == pytest.approx(23.4, abs=0.05)
    assert f["skew_words"] == pytest.approx(35, abs=0.1)
    assert f["buffer_ns"] == pytest.approx(687, abs=0.5)
    assert f["guard_words"] == 25
    assert f["position_periods_per_buffer"] == 34
    assert m.POS_MODULUS == 2040 and m.FRAME_WORDS == 102
    assert f["slices"] == 4 and f["row_spacing"] == 23 and f["latency_cycles"] == 6
    assert f["row_word_pct"] == pytest.approx(87.0, abs=0.05)
    assert f["xbar_over_line"] == pytest.approx(6.44, abs=0.005)
    assert f["max_skew_ns"] == pytest.approx(630, abs=1)
    assert f["idle_drain_cycles"] == m.IDLE_DRAIN_CYCLES == 34 and f["idle_wake_cycles"] == 16


def test_accepted_slice_widths():
    accepted = [w for w in range(8, 65) if m.width_accepted(w)]
    assert accepted == list(range(32, 49))
    assert [m.latency_for(w) for w in (16, 24, 31, 32, 42, 43, 48)] == [10, 8, 7, 6, 6, 5, 5]
    assert [m.row_spacing_for(w) for w in (32, 48)] == [23, 22]
    assert m.derived_figures(16)["xbar_over_line"] == pytest.approx(3.22, abs=0.005)
    assert all(m.row_spacing_for(w) < m.derived_figures(w)["row_cycles_needed"] for w in accepted)


def test_constants_match_the_package():
    text = (REPO / "rtl" / "otl_pkg.sv").read_text()
    found = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text))
    for name in ("PHY_LANES", "STREAMS_PER_PHY", "PHY_WORD_BITS", "BUF_WORD_BITS", "BUF_USED_WORDS",
                 "FRAME_WORDS", "POS_MODULUS", "AVAIL_MIN_WORDS", "OVERRUN_WORDS", "LANE_FRAME_BYTES",
                 "LLM_MODULUS", "IF_CONFIRM_FRAMES", "OOF_MISS_FRAMES", "NO_WORD_CYCLES", "SLICE_WIDTH",
                 "BLOCK_BITS"):
        assert int(found[name]) == getattr(m, name), name
    assert re.search(r"OA1\s*=\s*8'hF6", text) and re.search(r"OA2\s*=\s*8'h28", text)
    assert 1 << int(found["BUF_ADDR_BITS"]) == m.BUF_ENTRIES
    assert (1 << int(found["POS_BITS"])) >= m.POS_MODULUS > (1 << int(found["POS_BITS"]) - 1)


# COMMAND LINE

def test_generate_writes_lane_and_expected_files(tmp_path):
    out = tmp_path / "case"
    assert m.main(["generate", "--frames", "2", "--seed", "3", "--skew-ns", "50", "--out", str(out)]) == 0
    frames, config, words = m.make_case(2, 3, 50.0)
    for n in range(4):
        assert np.array_equal(m.read_lane_file(out / f"rx_lane{n}.hex"), words[n])
    lines = (out / "expected.hex").read_text().split()
    assert len(lines) == 2 * 1020 and all(len(line) == 33 for line in lines)
    assert lines[0].startswith("1f6f6f6282828") and lines[1][0] == "0"


def test_check_command_passes(capsys):
    assert m.main(["check", "--frames", str(ROUND_TRIP_FRAMES), "--seed", "11"]) == 0
    assert "PASS" in capsys.readouterr().out
