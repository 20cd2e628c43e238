import numpy as np

try:
    from . import harness
except ImportError:
    import harness

from closed_loop import frame_segments, garbage
from transom_nuc import ModelError, Segment, Tracker

WIDTH = 8
LINES = 4


def frame(base, **events):
    lines = (np.arange(WIDTH * LINES) + base).reshape(LINES, WIDTH)
    return frame_segments(lines, **events)


def test_aligned_frames():
    tracker = Tracker("s_raw_")
    tracker.push(frame(0) + frame(100))
    values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
    assert not error and real.all() and list(values[:3]) == [0, 1, 2]
    values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
    assert not error and values[0] == 100


def test_short_line_fills_its_rest():
    tracker = Tracker("s_coef_")
    tracker.push(frame(0, short={1: 3}) + frame(100))
    values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
    assert error and list(real[8:16]) == [True] * 3 + [False] * 5 and values[16] == 16
    values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
    assert not error and real.all() and values[0] == 100


def test_long_line_drops_its_extra_beats():
    tracker = Tracker("s_prev_")
    tracker.push(frame(0, long={2: 5}) + frame(100))
    values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
    assert error and real.all() and list(values) == list(range(WIDTH * LINES))
    values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
    assert not error and values[0] == 100


def test_long_last_line_ends_the_frame():
    for faults, next_error in (((), False), (("long_last_line_aligned",), True)):
        tracker = Tracker("s_coef_", faults=faults)
        tracker.push(frame(0, long={LINES - 1: 3}) + frame(100) + frame(200))
        values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
        assert error and real.all() and values[-1] == WIDTH * LINES - 1
        values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
        assert error == next_error and real.all() != next_error


def test_early_start_of_frame_is_kept():
    tracker = Tracker("s_raw_")
    tracker.push(frame(0, early=13) + frame(100))
    values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
    assert error and real[:13].all() and not real[13:].any() and not values[13:].any()
    values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
    assert not error and real.all() and values[0] == 100


def test_missing_start_of_frame_drops_to_the_next():
    tracker = Tracker("s_prev_")
    tracker.push(garbage(frame(0)))
    values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
    assert error and not real.any() and tracker.state == "dropping"
    tracker.push(frame(100))
    values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
    assert not error and real.all() and values[0] == 100


def test_garbage_before_the_frame_opens():
    tracker = Tracker("s_coef_")
    tracker.excused = False
    tracker.push(garbage(frame(0)) + frame(100))
    values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
    assert error and real.all() and values[0] == 100


def test_waiting_stream_is_waited_for():
    tracker = Tracker("s_prevbin_")
    assert tracker.run_frame(WIDTH * LINES, WIDTH) is None and tracker.state == "waiting"
    tracker.push([Segment(np.arange(WIDTH), user=True, last=True)])
    try:
        tracker.run_frame(WIDTH * LINES, WIDTH)
    except ModelError:
        return
    raise AssertionError("a frame that stops in the middle must not pass as complete")


def test_drops_before_the_first_start_of_frame_are_excused():
    tracker = Tracker("s_raw_")
    tracker.push(garbage(frame(0)) + frame(100))
    values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
    assert not error and real.all() and values[0] == 100
    # once a frame has opened, the same drops are framing errors
    tracker.excused = False
    tracker.push(garbage(frame(200)) + frame(300))
    values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
    assert error and real.all() and values[0] == 300


def test_a_stream_dropping_when_its_frame_opens_is_filler_with_an_error():
    tracker = Tracker("s_coef_", 6)
    tracker.push(garbage(frame_of_words(0)))
    values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
    assert error and not real.any() and tracker.state == "dropping"
    # its start of frame, when it comes, opens the next frame
    tracker.excused = False
    tracker.push(frame_of_words(100))
    values, real, error = tracker.run_frame(WIDTH * LINES, WIDTH)
    assert not error and real.all() and values[0, 0] == 100


def frame_of_words(base):
    lines = (np.arange(WIDTH * LINES * 6) + base).reshape(LINES, WIDTH, 6)
    lines[0, 0, 0] = base
    return frame_segments(lines)


if __name__ == "__main__":
    harness.main(globals())
