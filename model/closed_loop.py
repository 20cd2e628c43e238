import copy
import zlib
from dataclasses import dataclass, field, replace

import numpy as np

from transom_nuc import (ERROR_PARAMETER, ERROR_PREVBIN, ERROR_RAW, GEOMETRY, RESET_SET, RESET_VALUES, STREAM_ERROR,
                         TAU, Block, ModelError, Segment, Tracker, geometry_value, shift_register, signed,
                         with_parity)

RAW, COEF, PREV, PREVBIN = range(4)
STREAM_NAMES = ("s_raw_", "s_coef_", "s_prev_", "s_prevbin_")
COMPARE_ALL = 0x3F


@dataclass
class Scene:
    """Frames smaller than a run are repeated across and down it: pixel (x, y) is read at (x mod width,
    y mod height)."""
    width: int
    height: int
    raw: list            # frames of (height, width) raw pixels
    coefficients: np.ndarray  # (width * height, 6): a1, a2, a3, g1, o, g
    truth: list = field(default_factory=list)  # frames of the scene in DN, for the convergence figures

    def across(self, tile, width, height=None):
        height = self.height if height is None else height
        repeats = (-(-height // self.height), -(-width // self.width)) + (1,) * (tile.ndim - 2)
        return np.tile(tile, repeats)[:height, :width]

    def raw_frame(self, f, width, height=None):
        return self.across(self.raw[f], width, height)

    def truth_frame(self, f, width, height=None):
        return self.across(self.truth[f], width, height)

    def memory(self, width, height=None):
        tile = self.coefficients.reshape(self.height, self.width, 6)
        return self.across(tile, width, height).reshape(-1, 6)


@dataclass
class RunSpec:
    name: str
    scene_index: int
    scene: Scene
    width: int
    height: int
    frames: int
    timing: tuple
    events: list                     # (keyword, a, b, c, d) as written in run.txt
    modes: list = field(default_factory=list)    # ("gaps", mode) and ("stalls", mode) lines
    overruns: dict = field(default_factory=dict)  # frame -> block rows abandoned for lack of time
    late_prevbin: set = field(default_factory=set)  # frames whose s_prevbin_ frame is unfinished at their vote done
    notes: list = field(default_factory=list)


@dataclass
class FrameRecord:
    index: int
    mask: int
    shift: int
    error: int
    keep_low: int
    pixel_lines: list
    coefficient_lines: list
    bin_lines: list
    gate_open: bool = False
    updated: int = 0
    changed: int = 0
    offset_changes: int = 0
    gain_changes: int = 0
    votes: int = 0
    global_shift: tuple = (0, 0)
    block_shifts: dict = field(default_factory=dict)
    residual_rms: float = 0.0
    parameters: object = None
    cut: bool = False
    fallback_lines: tuple = ()

    def frame_line(self):
        value = self.mask << 72 | self.shift << 40 | (self.error & 0xFF) << 32 | self.keep_low
        return f"{value:020x}"


# CRC LINES
def pixel_crcs(pixels, width):
    data = np.asarray(pixels, dtype="<u2").reshape(-1, width)
    return [zlib.crc32(line.tobytes()) for line in data]


def coefficient_crcs(words, keep, width):
    beats = np.zeros((len(words), 5), dtype=np.uint8)
    words = np.asarray(words, dtype=np.int64)
    for i in range(4):
        beats[:, i] = (words >> (8 * i)) & 0xFF
    beats[:, 4] = np.where(keep, 0x0F, 0x00)
    return [zlib.crc32(line.tobytes()) for line in beats.reshape(-1, width * 5)]


def bin_crcs(words, width):
    data = np.asarray(words, dtype="<u4").reshape(-1, width // 32)
    return [zlib.crc32(line.tobytes()) for line in data]


# SOURCES
def frame_segments(lines, short=None, long=None, early=None, placeholder=False):
    """One frame of a source as the bench sends it: line by line, with its framing events."""
    short = short or {}
    long = long or {}
    segments = []
    sent = 0
    for y, line in enumerate(lines):
        data = line[:short[y]] if y in short else line
        if y in long:
            extra = np.zeros((long[y],) + line.shape[1:], dtype=np.int64)
            data = np.concatenate([line, extra])
        if placeholder and y == 0:
            data = data.copy()
            data[0] = 0
        if early is not None and sent + len(data) >= early:
            cut = early - sent
            segments.append(Segment(data[:cut], user=sent == 0, last=cut == len(data)))
            return segments
        segments.append(Segment(data, user=y == 0, last=True))
        sent += len(data)
    return segments


def garbage(segments):
    """The rest of a frame after its first beat went into the block and was lost."""
    if not segments:
        return []
    first = segments[0]
    rest = [Segment(first.data[1:], user=False, last=first.last)] if len(first.data) > 1 else []
    return rest + list(segments[1:])


def displaced(pixels, width, height, shift):
    out = np.zeros((height, width), dtype=np.int64)
    if pixels is None:
        return out
    source = pixels.reshape(height, width)
    dx, dy = 8 * shift[0], 8 * shift[1]
    ys = slice(max(0, -dy), min(height, height - dy))
    xs = slice(max(0, -dx), min(width, width - dx))
    out[ys, xs] = source[ys.start + dy:ys.stop + dy, xs.start + dx:xs.stop + dx]
    return out


class ClosedLoop:
    """The block with the DMA and the host of the verification plan around it, frame by frame."""

    def __init__(self, spec, faults=(), race_late=False, reset_before_start=False):
        self.spec = spec
        self.faults = frozenset(faults)
        self.race_late = race_late
        self.reset_before_start = reset_before_start
        self._index_events()

    def _index_events(self):
        self.writes = {}
        self.frame_writes = {}
        self.short = {}
        self.long = {}
        self.early = {}
        self.reset_pix = {}
        self.reset_apb = {}
        self.tau_race = {}
        for keyword, a, b, c, d in self.spec.events:
            if keyword == "write":
                self.writes.setdefault(a, []).append((b, c))
            elif keyword == "write_in_frame":
                self.frame_writes.setdefault(a, []).append((b, c))
            elif keyword == "short":
                self.short.setdefault((a, b), {})[c] = d
            elif keyword == "long":
                self.long.setdefault((a, b), {})[c] = d
            elif keyword == "early":
                self.early[a, b] = c
            elif keyword == "reset_pix":
                self.reset_pix[a] = b
            elif keyword == "reset_apb":
                self.reset_apb[a] = b
            elif keyword == "tau_race":
                self.tau_race[a] = b

    # jobs of the sources, by the bench's frame number
    def _job(self, stream, job):
        spec = self.spec
        width, height = spec.width, spec.height
        events = dict(short=self.short.get((stream, job)), long=self.long.get((stream, job)),
                      early=self.early.get((stream, job)),
                      placeholder=stream in (PREV, PREVBIN) and (stream, job - 1) in self.early)
        if stream == RAW:
            lines = spec.scene.raw_frame(job, width, height).astype(np.int64)
        elif stream == COEF:
            lines = self.memory.reshape(height, width, 6)
        elif stream == PREV:
            source = None if job in self.zero_jobs else self.pixel_history.get(job - 1)
            shift = (0, 0) if source is None else self.shift_history[job - 1]
            lines = displaced(source, width, height, shift)
        else:
            source = None if job in self.zero_jobs else self.bin_history.get(job - 1)
            words = np.zeros(width // 32 * height // 8, dtype=np.int64) if source is None else source
            lines = words.reshape(height // 8, width // 32)
        return frame_segments(lines, **events)

    def _head(self, stream, job):
        # The start of frame that follows an early one at once; the DMA cannot know the next previous frame yet,
        # so s_prev_ and s_prevbin_ send a zero in its place and the rest once the vote is done.
        if stream in (PREV, PREVBIN):
            return Segment(np.zeros(1, dtype=np.int64), user=True, last=False)
        first = self._job(stream, job)[0]
        return Segment(first.data[:1], user=True, last=first.last and len(first.data) == 1)

    def _reset_trackers(self, trackers):
        for tracker in trackers:
            tracker.reset()
            if "reset_drops_are_errors" in self.faults:
                tracker.excused = False

    def run(self):
        spec = self.spec
        faults = self.faults
        width, height = spec.width, spec.height
        positions = width * height
        registers = dict(RESET_VALUES)
        registers[GEOMETRY] = geometry_value(width, height)
        block = Block(faults)
        trackers = [Tracker("s_raw_", 0, faults), Tracker("s_coef_", 6, faults), Tracker("s_prev_", 0, faults),
                    Tracker("s_prevbin_", 0, faults)]
        self._reset_trackers(trackers)
        self.memory = spec.scene.memory(width, height).astype(np.int64)
        self.pixel_history = {}
        self.bin_history = {}
        self.shift_history = {}
        self.zero_jobs = {0}
        lag = [0, 0, 0, 0]
        skip = set()
        heads = {}
        carried = 0
        first_after_reset = True
        previous_geometry = None
        records = []

        for f in range(spec.frames):
            for address, data in self.writes.get(f, []):
                registers[address] = data
            if f in self.tau_race and not self.race_late:
                registers[TAU] = with_parity(self.tau_race[f] & 0xFFFF)
            if "frame_write_at_once" in faults:
                for address, data in self.frame_writes.get(f, []):
                    registers[address] = data

            # sources present their jobs
            for stream in range(4):
                if (stream, f) in skip:
                    continue
                job = f - lag[stream]
                if job < 0:
                    continue
                segments = self._job(stream, job)
                if (stream, job) in heads:
                    # the start of frame went in early; s_coef_ read its word after this frame's write-back
                    if stream == COEF:
                        heads[stream, job].data = segments[0].data[:1]
                    segments = garbage(segments)
                trackers[stream].push(segments)
                if (stream, job) in self.early:
                    heads[stream, job + 1] = self._head(stream, job + 1)
                    trackers[stream].push([heads[stream, job + 1]])

            parameters, parameter_error = block.commit(registers)
            if "apb_reset_restages" in faults and self.reset_apb.get(f) == 0:
                # a start of frame inside an APB reset on the reset values the reset puts in the registers
                parameters = replace(RESET_SET, width=parameters.width, height=parameters.height)
            if f in self.tau_race and self.race_late:
                registers[TAU] = with_parity(self.tau_race[f] & 0xFFFF)
            # a write made while the frame runs waits for the next start of frame
            for address, data in self.frame_writes.get(f, []):
                registers[address] = data
            w, h = parameters.width, parameters.height
            if (w, h) != (width, height) and f not in self.reset_pix:
                raise ModelError(f"frame {f} runs at {w} x {h}, the sources at {width} x {height}")
            if not first_after_reset and previous_geometry != (w, h):
                raise ModelError(f"frame {f} changes the geometry under an open s_prevbin_ frame")
            n = w * h
            errors = ERROR_PARAMETER if parameter_error else 0
            if trackers[RAW].settle():
                errors |= ERROR_RAW
            if not trackers[RAW].head_user():
                raise ModelError(f"frame {f}: no raw start of frame")
            # s_prevbin_ takes its next tuser as the start of its open frame, even while dropping
            if trackers[PREVBIN].settle():
                errors |= ERROR_PREVBIN
            outputs = []
            for stream, (count, line) in enumerate([(n, w), (n, w), (n, w), (n // 256, w // 32)]):
                at_open = "no_error_dropping_at_open" not in faults
                if stream == PREVBIN and trackers[PREVBIN].state == "dropping":
                    got = None
                else:
                    got = trackers[stream].run_frame(count, line, error_at_open=at_open)
                if got is None:
                    if stream != PREVBIN:
                        raise ModelError(f"frame {f}: {STREAM_NAMES[stream]} never started")
                    outputs.append((None, None))
                    continue
                values, real, error = got
                if error:
                    errors |= STREAM_ERROR[stream]
                outputs.append((values, real))
            for tracker in trackers:
                tracker.excused = False
            if f - 1 in spec.late_prevbin and "late_prevbin_error" in faults:
                errors |= ERROR_PREVBIN
            if f - 1 in spec.late_prevbin and "late_prevbin_filler" in faults:
                # a late frame's rest taken as a stream that is dropping when its frame opens
                outputs[PREVBIN] = (np.zeros(n // 256, dtype=np.int64), np.zeros(n // 256, dtype=bool))
            (raw, raw_real), (coefficients, coefficients_real), (previous, previous_real), \
                (prevbin, prevbin_real) = outputs

            cut = f in self.reset_pix and self.reset_pix[f] < positions
            if cut and self.reset_pix[f] > positions - 600:
                raise ModelError(f"frame {f}: a cut this late leaves it open whether s_coef_ had finished its frame")
            if cut and errors & ~ERROR_PARAMETER:
                raise ModelError(f"frame {f}: framing errors in a frame that a reset cuts")
            apb = f in self.reset_apb
            if apb and (errors or carried):
                raise ModelError(f"frame {f}: errors before an APB reset would be lost by it")
            if apb and self.reset_before_start and self.reset_apb[f] == 0:
                # the other reading of a start of frame inside an APB reset: the reset clears the history first
                block.reset_apb()
                apb = False
            result = block.process(parameters, raw, raw_real, coefficients, coefficients_real, previous,
                                   previous_real, prevbin, prevbin_real, spec.overruns.get(f, ()), errors,
                                   apb_reset=apb)
            if apb:
                carried = 0

            # A reset inside a frame: that frame is not compared. Each source then finishes its frame, which the
            # block drops before the next raw start of frame, so without framing errors. The raw source's rest
            # and blanking outlast those of s_coef_ and s_prev_, which send no line blanking, so both wait with
            # their next start of frame when it opens. The next frame runs on zero previous frames.
            if cut:
                records.append(self._cut_record(f, w, h))
                self._write_back_cut(result, self.reset_pix[f])
                carried |= errors
                block.reset_pixel()
                self._reset_trackers(trackers)
                for stream in (RAW, COEF, PREV):
                    trackers[stream].push(garbage(self._job(stream, f)))
                self.zero_jobs.add(f + 1)
                first_after_reset = True
                previous_geometry = None
                continue

            record = self._record(f, result, carried)
            records.append(record)
            carried = 0
            first_after_reset = False
            previous_geometry = (w, h)
            self._write_back(result)
            self.pixel_history[f] = result.pixels
            self.bin_history[f] = result.bin_words
            self.shift_history[f] = result.shift

            # A reset in the blanking, once the DMA has begun the next frame on s_coef_, s_prev_ and s_prevbin_
            # (each with its start of frame in the block's skid buffer, which the reset empties). Each finishes
            # that frame. s_prevbin_'s rest is a frame's words at most and is dropped before the raw start of
            # frame. The rests of s_coef_ and s_prev_ take a frame's time, so both are still dropping when the
            # next frame opens and are filler for it, with their framing errors. The frame they send again
            # after the rest lands one frame later.
            if f in self.reset_pix:
                block.reset_pixel()
                self._reset_trackers(trackers)
                self.zero_jobs.add(f + 1)
                trackers[PREVBIN].push(garbage(self._job(PREVBIN, f + 1)))
                for stream in (COEF, PREV):
                    trackers[stream].push(garbage(self._job(stream, f + 1)))
                    lag[stream] = 1
                    skip.add((stream, f + 1))
                first_after_reset = True
                previous_geometry = None
        self.block = block
        self.registers = registers
        self.last_frame = spec.frames - 1
        return records

    # The frame after the run, whose start of frame meets an inconsistent register, runs on the reset values at
    # 1280 x 1024. The sources go on at the run's geometry with raw pixels of zero, so each of their lines is a
    # short line of the wider frame. Only its line 0 is compared, which we take from a stand-in one block row
    # high: the same pixels, flags and history, and the same inside test for any shift of the search range.
    def fallback_lines(self, register, flip):
        spec = self.spec
        width, height = spec.width, spec.height
        last = self.last_frame
        if last not in self.pixel_history:
            raise ModelError("the frame before the fallback frame was cut")
        registers = dict(self.registers)
        registers[register] ^= flip
        block = copy.deepcopy(self.block)
        parameters, error = block.commit(registers)
        if not error:
            raise ModelError("the fallback frame meets no parameter error")
        full = parameters.width
        parameters = replace(parameters, height=64)
        n = full * 64
        real = np.zeros(n, dtype=bool)
        real[:width] = True
        raw = np.zeros(n, dtype=np.int64)
        coefficients = np.zeros((n, 6), dtype=np.int64)
        coefficients[:width] = self.memory[:width]
        previous = np.zeros(n, dtype=np.int64)
        previous[:width] = displaced(self.pixel_history[last], width, height, self.shift_history[last])[0]
        # flag words that the run's narrower frames never wrote belong to filler pixels
        for address in range(-(-full // 128)):
            halves = block.flags.get(address, (None, None))
            block.flags[address] = tuple(0 if half is None else half for half in halves)
        result = block.process(parameters, raw, real, coefficients, real, previous, real, None, None)
        pixel = pixel_crcs(result.pixels[:full], full)[0]
        coefficient = coefficient_crcs(result.coefficient_words[:full], result.keep[:full], full)[0]
        return pixel, coefficient

    def _record(self, f, result, carried):
        w = result.parameters.width
        record = FrameRecord(
            index=f,
            mask=COMPARE_ALL,
            shift=shift_register(result.shift, result.votes),
            error=carried | result.error_bits,
            keep_low=result.keep_low,
            pixel_lines=pixel_crcs(result.pixels, w),
            coefficient_lines=coefficient_crcs(result.coefficient_words, result.keep, w),
            bin_lines=bin_crcs(result.bin_words, w),
            gate_open=result.gate_open,
            updated=result.updated,
            changed=result.changed,
            offset_changes=result.offset_changes,
            gain_changes=result.gain_changes,
            votes=result.votes,
            global_shift=result.shift,
            block_shifts=result.block_shifts,
            parameters=result.parameters,
        )
        if self.spec.scene.truth:
            truth = self.spec.scene.truth_frame(f, w, result.parameters.height).reshape(-1).astype(np.float64)
            record.residual_rms = float(np.sqrt(np.mean((result.pixels - truth) ** 2)))
        return record

    def _cut_record(self, f, w, h):
        return FrameRecord(index=f, mask=0, shift=0, error=0, keep_low=0, pixel_lines=[0] * h,
                           coefficient_lines=[0] * h, bin_lines=[0] * (h // 8), cut=True)

    def _write_back(self, result, stored=None):
        keep = result.keep if stored is None else result.keep & stored
        words = result.coefficient_words
        self.memory[keep, 4] = [signed(int(v), 16) for v in words[keep] & 0xFFFF]
        self.memory[keep, 5] = words[keep] >> 16

    def _write_back_cut(self, result, position):
        # The DMA has stored every m_coef_ beat that left before the reset. We take the beats more than 64
        # positions before the cut as stored and require the last 64 to be unchanged, so the count does not matter.
        margin = 64
        words = result.coefficient_words
        window = slice(max(0, position - margin), position)
        memory = self.memory[window]
        unchanged = ((words[window] & 0xFFFF) == (memory[:, 4] & 0xFFFF)) & ((words[window] >> 16) == memory[:, 5])
        if not np.all(~result.keep[window] | unchanged):
            raise ModelError("a pixel reset cuts a frame within 64 positions of an update")
        stored = np.zeros(len(words), dtype=bool)
        stored[:max(0, position - margin)] = True
        self._write_back(result, stored)


def write_expected(folder, records, suffix=""):
    files = {
        "pix": [line for r in records for line in r.pixel_lines],
        "coef": [line for r in records for line in r.coefficient_lines],
        "bin": [line for r in records for line in r.bin_lines],
    }
    for name, lines in files.items():
        with open(folder / f"expect_{name}{suffix}.hex", "w") as handle:
            handle.writelines(f"{value:08x}\n" for value in lines)
    with open(folder / f"expect_frame{suffix}.hex", "w") as handle:
        handle.writelines(r.frame_line() + "\n" for r in records)
    fallback = [line for r in records for line in r.fallback_lines]
    if fallback:
        with open(folder / f"expect_fallback{suffix}.hex", "w") as handle:
            handle.writelines(f"{value:08x}\n" for value in fallback)
