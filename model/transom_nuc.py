from collections import Counter, deque
from dataclasses import dataclass, replace

import numpy as np

SAD_COLUMNS = 9
SEARCH_RANGE = (SAD_COLUMNS - 1) // 2
VERSION = 3


class ModelError(Exception):
    pass


# REGISTERS
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
ERROR = 0x00C
IRQ_STATUS = 0x010
IRQ_ENABLE = 0x014
SHIFT = 0x018
FRAME_COUNT = 0x01C
GEOMETRY = 0x020
TAU = 0x024
LMS = 0x028
GATES = 0x02C
BINNING = 0x030

PARAMETERS = (GEOMETRY, TAU, LMS, GATES, BINNING)
RESET_VALUES = {
    CONTROL: 0x0000_0000,
    GEOMETRY: 0x8400_0500,
    TAU: 0x0000_0000,
    LMS: 0x0000_1441,
    GATES: 0x0040_0100,
    BINNING: 0x0000_000C,
}

LMS_GAIN_HOLD = 0x2

ERROR_RAW = 0x01
ERROR_COEF = 0x02
ERROR_PREV = 0x04
ERROR_PREVBIN = 0x08
ERROR_PARAMETER = 0x10
ERROR_OVERRUN = 0x20
STREAM_ERROR = (ERROR_RAW, ERROR_COEF, ERROR_PREV, ERROR_PREVBIN)


def id_value(columns=SAD_COLUMNS):
    return 0x4E55 << 16 | VERSION << 8 | columns


def consistent(value):
    return bin(value & 0xFFFF_FFFF).count("1") % 2 == 0


def with_parity(value):
    value &= 0x7FFF_FFFF
    return value | (bin(value).count("1") & 1) << 31


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def geometry_value(width, height):
    return with_parity(height << 16 | width)


def geometry_valid(width, height):
    return width % 64 == 0 and height % 64 == 0 and 128 <= width <= 1280 and 128 <= height <= 1024


def shift_register(shift, votes):
    return (votes & 0x1FF) << 16 | (shift[1] & 0xFF) << 8 | (shift[0] & 0xFF)


# ARITHMETIC
def rnd(x, s):
    x = np.asarray(x, dtype=np.int64)
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat_s16(x):
    return np.clip(x, -32768, 32767)


def sat_u16(x):
    return np.clip(x, 0, 65535)


def sat_14(x):
    return np.clip(x, 0, 16383)


def tau_powers(tau):
    tau2 = int(sat_s16(rnd(tau * tau, 15)))
    tau3 = int(sat_s16(rnd(tau2 * tau, 15)))
    return tau2, tau3


def correct(raw, a1, a2, a3, g1, o, g, tau, tau2, tau3):
    raw, a1, a2, a3, g1, o, g = (np.asarray(v, dtype=np.int64) for v in (raw, a1, a2, a3, g1, o, g))
    offset = o + rnd(a1 * tau + a2 * tau2 + a3 * tau3, 15)
    gain = sat_u16(g + rnd(g1 * tau, 15))
    difference = 8 * raw - offset
    corrected = sat_14(rnd(difference * gain, 17))
    return corrected, difference


def update(corrected, previous, difference, o, g, offset_step, gain_step):
    error = np.asarray(corrected, dtype=np.int64) - np.asarray(previous, dtype=np.int64)
    product = error * np.asarray(difference, dtype=np.int64)
    o_new = sat_s16(np.asarray(o, dtype=np.int64) + rnd(8 * error, offset_step))
    g_new = sat_u16(np.asarray(g, dtype=np.int64) - rnd(product, gain_step))
    return o_new, g_new


def bin_frame(corrected, binning_shift):
    height, width = corrected.shape
    sums = corrected.astype(np.int64).reshape(height // 8, 8, width // 8, 8).sum(axis=(1, 3))
    return np.minimum(255, sums >> binning_shift)


def pack_words(binned):
    rows, columns = binned.shape
    quads = binned.astype(np.int64).reshape(rows, columns // 4, 4)
    return quads[:, :, 0] | quads[:, :, 1] << 8 | quads[:, :, 2] << 16 | quads[:, :, 3] << 24


def unpack_words(words):
    words = np.asarray(words, dtype=np.int64)
    rows, count = words.shape
    out = np.empty((rows, count, 4), dtype=np.int64)
    for i in range(4):
        out[:, :, i] = (words >> (8 * i)) & 0xFF
    return out.reshape(rows, count * 4)


# PARAMETER SETS
@dataclass(frozen=True)
class ParameterSet:
    width: int
    height: int
    tau: int
    tau2: int
    tau3: int
    enable: bool
    offset_step: int
    gain_step: int
    gain_hold: bool
    gradient_threshold: int
    motion_threshold: int
    binning_shift: int

    @classmethod
    def from_registers(cls, registers):
        geometry = registers[GEOMETRY]
        tau = signed(registers[TAU], 16)
        tau2, tau3 = tau_powers(tau)
        lms = registers[LMS]
        gates = registers[GATES]
        return cls(
            width=geometry & 0x7FF,
            height=geometry >> 16 & 0x7FF,
            tau=tau,
            tau2=tau2,
            tau3=tau3,
            enable=bool(lms & 1),
            offset_step=lms >> 4 & 0xF,
            gain_step=lms >> 8 & 0x1F,
            gain_hold=bool(lms & LMS_GAIN_HOLD),
            gradient_threshold=gates & 0x3FFF,
            motion_threshold=gates >> 16 & 0x3FF,
            binning_shift=registers[BINNING] & 0xF,
        )


RESET_SET = ParameterSet.from_registers(RESET_VALUES)


def staged_ok(registers):
    geometry = registers[GEOMETRY]
    return all(consistent(registers[a]) for a in PARAMETERS) and geometry_valid(geometry & 0x7FF, geometry >> 16 & 0x7FF)


# FRAMING
class Segment:
    """Consecutive beats of one stream: tuser may sit on the first beat, tlast on the last."""

    __slots__ = ("data", "user", "last")

    def __init__(self, data, user, last):
        self.data = data
        self.user = user
        self.last = last


class Tracker:
    def __init__(self, name, components=0, faults=()):
        self.name = name
        self.components = components
        self.faults = frozenset(faults)
        self.queue = deque()
        self.state = "waiting"
        self.stale = False
        # beats dropped before the first raw start of frame after a reset are no framing errors
        self.excused = True
        self.late_start = False
        self.height = 0
        self.late_lines = 0
        self.late_first = False

    def reset(self):
        self.queue.clear()
        self.state = "waiting"
        self.stale = False
        self.excused = True
        self.late_start = False
        self.late_lines = 0
        self.late_first = False

    def push(self, segments, in_frame=False):
        """in_frame: the beats come before the last position of the frame in progress has been admitted. When that
        frame opened while the tracker was dropping, the first tuser among them is the frame's own start of frame
        come late. It is dropped with the H lines of its frame, counted by tlast, and the tracker then waits for
        the next start of frame. A tuser before the H lines end stops the drop and is kept. A tuser that comes
        after the last position is kept, as the next frame's early one."""
        segments = list(segments)
        if not in_frame or "late_start_kept" in self.faults:
            self.late_start = False
        elif self.late_start:
            for index, segment in enumerate(segments):
                if segment.user:
                    self.late_start = False
                    self.late_lines = self.height
                    self.late_first = True
                    segments = segments[index:]
                    break
            else:
                segments = []
        while self.late_lines and segments:
            segment = segments[0]
            if segment.user and not self.late_first:
                self.late_lines = 0
                self.state = "waiting"
                break
            self.late_first = False
            segments.pop(0)
            if segment.last:
                self.late_lines -= 1
                if not self.late_lines:
                    self.state = "waiting"
        self.queue.extend(segments)

    def head_user(self):
        return bool(self.queue) and self.queue[0].user

    def settle(self):
        """Beats that arrive while no frame of the stream is open. Returns True on a framing error."""
        error = False
        while self.queue:
            if self.state == "waiting":
                if self.head_user():
                    return error
                error = not self.excused
                self.state = "dropping"
            elif self.state == "dropping":
                if self.head_user():
                    self.state = "waiting"
                    return error
                self.queue.popleft()
            elif self.state == "skipping":
                if self.head_user():
                    self.state = "waiting"
                    return error
                segment = self.queue[0]
                self.queue.popleft()
                if segment.last:
                    self.state = "waiting"
            else:
                return error
        return error

    def run_frame(self, positions, width, error_at_open=True):
        """Give every position of one frame. Returns (values, real, error), or None when no frame has begun.
        A stream still dropping when its frame opens is filler for the whole frame, with its framing error
        raised then (error_at_open). Its own start of frame may still come while the frame runs (push with
        in_frame). s_prevbin_ never gets here dropping, since it takes its next tuser as the start of the open
        frame, so its caller treats None as a frame not yet begun."""
        shape = (positions, self.components) if self.components else (positions,)
        values = np.zeros(shape, dtype=np.int64)
        real = np.zeros(positions, dtype=bool)
        if self.stale:
            # a tracker left aligned after a long last line takes the next start of frame as an early one
            self.stale = False
            return values, real, True
        self.late_start = False
        error = self.settle()
        if self.state == "dropping":
            self.late_start = True
            self.height = positions // width
            return values, real, error or error_at_open
        if self.state != "waiting":
            raise ModelError(f"{self.name}: frame opened in state {self.state}")
        if not self.queue:
            return None
        self.state = "aligned"
        position = 0
        first = True
        while position < positions:
            if not self.queue:
                raise ModelError(f"{self.name}: stream ran dry at position {position} of {positions}")
            segment = self.queue[0]
            beats = segment.data
            if segment.user and not first:
                error = True
                self.state = "waiting"
                break
            first = False
            if self.state == "skipping":
                self.queue.popleft()
                if segment.last:
                    self.state = "aligned"
                continue
            x = position % width
            room = width - x
            take = min(len(beats), room)
            values[position:position + take] = beats[:take]
            real[position:position + take] = True
            position += take
            if take < len(beats):
                # line end without tlast: a long line, the rest goes up to and including tlast
                error = True
                self.queue.popleft()
                self.state = "aligned" if segment.last else "skipping"
                self.stale = position == positions and "long_last_line_aligned" in self.faults
                continue
            self.queue.popleft()
            if segment.last and take < room:
                error = True
                position += room - take
            elif not segment.last and take == room:
                error = True
                self.state = "skipping"
        if self.state == "aligned":
            self.state = "waiting"
        return values, real, error


# BLOCK
@dataclass
class FrameResult:
    parameters: ParameterSet
    pixels: np.ndarray
    coefficient_words: np.ndarray
    keep: np.ndarray
    bin_words: np.ndarray
    shift: tuple
    votes: int
    error_bits: int
    gate_open: bool
    updated: int
    changed: int
    offset_changes: int
    gain_changes: int
    keep_low: int
    block_shifts: dict
    abandoned: frozenset


class Block:
    """The pixel domain of transom_nuc, one frame at a time."""

    def __init__(self, faults=()):
        self.faults = frozenset(faults)
        self.flags = {}
        self.in_force = RESET_SET
        self.reset_pixel()

    def reset_pixel(self):
        # a design that keeps its history across the reset also reads the flags it left in the macro
        if "history_kept_on_pixel_reset" not in self.faults or not hasattr(self, "history"):
            self.history = (False, False)
            self.voted = (None, None)
            self.shift = (0, 0)
            self.flags = {}
        self.in_force = RESET_SET
        self.unclean = False

    def reset_apb(self):
        if "apb_reset_ignored" in self.faults:
            return
        self.history = (False, False)
        self.unclean = True

    # commit at the raw start of frame
    def commit(self, registers):
        if registers[CONTROL] & 1 and "hold_ignored" not in self.faults:
            if "gates_unheld" in self.faults:
                return replace(self.in_force, gradient_threshold=registers[GATES] & 0x3FFF), False
            if "gain_hold_unheld" in self.faults:
                self.in_force = replace(self.in_force, gain_hold=bool(registers[LMS] & LMS_GAIN_HOLD))
            if "steps_unheld" in self.faults:
                self.in_force = replace(self.in_force, offset_step=registers[LMS] >> 4 & 0xF,
                                        gain_step=registers[LMS] >> 8 & 0x1F)
            return self.in_force, False
        if "gain_hold_kept_on_error" in self.faults and not staged_ok(registers):
            self.in_force = replace(RESET_SET, gain_hold=bool(registers[LMS] & LMS_GAIN_HOLD))
            return self.in_force, True
        if staged_ok(registers) or "parity_ignored" in self.faults:
            self.in_force = ParameterSet.from_registers(registers)
            if "tau_unsaturated" in self.faults:
                tau = self.in_force.tau
                tau2 = int(rnd(tau * tau, 15))
                self.in_force = replace(self.in_force, tau2=tau2, tau3=int(rnd(tau2 * tau, 15)))
            return self.in_force, False
        self.in_force = RESET_SET
        return self.in_force, True

    def _flag_address(self, width, k, b):
        return k * -(-width // 128) + b // 2, b % 2

    def _read_flags(self, width, height):
        regions = np.zeros((height // 16, width // 16), dtype=bool)
        for k in range(height // 64):
            for b in range(width // 64):
                address, half = self._flag_address(width, k, b)
                word = self.flags.get(address, (None, None))[half]
                if word is None:
                    raise ModelError(f"flags of block ({k}, {b}) read before written")
                for i in range(16):
                    regions[4 * k + i // 4, 4 * b + i % 4] = bool(word >> i & 1)
        return regions

    def _write_flags(self, width, k, b, word):
        address, half = self._flag_address(width, k, b)
        halves = list(self.flags.get(address, (None, None)))
        halves[half] = word
        self.flags[address] = tuple(halves)

    def gate_open(self, parameters):
        equal = self.voted[0] is not None and self.voted[0] == self.voted[1]
        if "no_shift_gate" in self.faults:
            equal = self.voted[1] is not None
        return parameters.enable and self.history[0] and self.history[1] and equal

    def process(self, parameters, raw, raw_real, coefficients, coefficients_real, previous, previous_real,
                prevbin, prevbin_real, abandoned=(), window_errors=0, apb_reset=False):
        width, height = parameters.width, parameters.height
        n = width * height
        faults = self.faults

        # correction
        a1, a2, a3, g1, o, g = (coefficients[:, i] for i in range(6))
        filler_coefficients = ~coefficients_real
        a1 = np.where(filler_coefficients, 0, a1)
        a2 = np.where(filler_coefficients, 0, a2)
        a3 = np.where(filler_coefficients, 0, a3)
        g1 = np.where(filler_coefficients, 0, g1)
        o = np.where(filler_coefficients, 0, o)
        g = np.where(filler_coefficients, 16384, g)
        if "round_down" in faults:
            offset = o + ((a1 * parameters.tau + a2 * parameters.tau2 + a3 * parameters.tau3) >> 15)
            gain = sat_u16(g + ((g1 * parameters.tau) >> 15))
            difference = 8 * raw - offset
            corrected = sat_14((difference * gain) >> 17)
        else:
            corrected, difference = correct(raw, a1, a2, a3, g1, o, g, parameters.tau, parameters.tau2, parameters.tau3)
        corrected = np.where(raw_real, corrected, 0)

        # update gates
        # the gates of a frame are taken at its start of frame, so a later APB reset acts from the next frame
        open_frame = self.gate_open(parameters)
        if apb_reset:
            self.reset_apb()
        updating = np.zeros(n, dtype=bool)
        if open_frame:
            ys, xs = np.divmod(np.arange(n), width)
            sx, sy = self.shift
            inside = (xs + 8 * sx >= 0) & (xs + 8 * sx < width) & (ys + 8 * sy >= 0) & (ys + 8 * sy < height)
            if "inside_ignored" in faults:
                inside = np.ones(n, dtype=bool)
            c2 = corrected.reshape(height, width)
            p2 = previous.reshape(height, width)
            dc = np.zeros((height, width), dtype=np.int64)
            dp = np.zeros((height, width), dtype=np.int64)
            dc[:, 1:] = np.abs(c2[:, 1:] - c2[:, :-1])
            dp[:, 1:] = np.abs(p2[:, 1:] - p2[:, :-1])
            gradient = ((dc <= parameters.gradient_threshold) & (dp <= parameters.gradient_threshold)).reshape(n)
            if "gradient_ignored" in faults:
                gradient = np.ones(n, dtype=bool)
            regions = self._read_flags(width, height)
            flagged = regions[ys // 16, xs // 16]
            if "flags_ignored" in faults:
                flagged = np.zeros(n, dtype=bool)
            real = raw_real & coefficients_real & previous_real
            if "filler_updates" in faults:
                real = np.ones(n, dtype=bool)
            updating = inside & gradient & ~flagged & real
        if "round_down" in faults:
            error = corrected - previous
            o_new = sat_s16(o + ((8 * error) >> parameters.offset_step))
            g_new = sat_u16(g - ((error * difference) >> parameters.gain_step))
        else:
            o_new, g_new = update(corrected, previous, difference, o, g, parameters.offset_step, parameters.gain_step)
        # a frame with the gain hold in force refines the offsets alone
        gain_hold = parameters.gain_hold and "gain_hold_ignored" not in faults
        o_out = np.where(updating, o_new, o)
        g_out = np.where(updating & (not gain_hold), g_new, g)
        if gain_hold and "gain_hold_freezes_offset" in faults:
            o_out = o
        keep = coefficients_real.copy()
        if "tkeep_high_filler" in faults:
            keep = np.ones(n, dtype=bool)
        coefficient_words = np.where(coefficients_real, (o_out & 0xFFFF) | (g_out & 0xFFFF) << 16, 0)
        if "tkeep_high_filler" in faults:
            coefficient_words = (o_out & 0xFFFF) | (g_out & 0xFFFF) << 16
        changed = int(np.count_nonzero(updating & ((o_out != o) | (g_out != g))))
        offset_changes = int(np.count_nonzero(o_out != o))
        gain_changes = int(np.count_nonzero(g_out != g))

        # binning
        shift_bits = parameters.binning_shift
        if "binning_unsaturated" in faults:
            sums = corrected.reshape(height // 8, 8, width // 8, 8).sum(axis=(1, 3))
            binned = (sums >> shift_bits) & 0xFF
        else:
            binned = bin_frame(corrected.reshape(height, width), shift_bits)
        bin_words = pack_words(binned)

        # matching
        rows = height // 64
        if prevbin is None:
            abandoned = frozenset(range(rows))
            reference = np.zeros_like(binned)
        else:
            abandoned = frozenset(abandoned)
            words = np.where(prevbin_real, prevbin, 0).reshape(height // 8, width // 32)
            reference = unpack_words(words)
        block_shifts = {}
        block_flags = {}
        for k in range(rows):
            for b in range(width // 64):
                if k in abandoned and "abandoned_rows_vote" not in faults:
                    block_flags[k, b] = 0xFFFF
                    continue
                matched = reference
                if "band_frees_early" in faults and k == 0 and len(reference) >= 28:
                    # rows 24 to 27 of a source running ahead overwrite rows 0 to 3 before block row 0 is matched
                    matched = reference.copy()
                    matched[0:4] = reference[24:28]
                block_shifts[k, b] = self.best_candidate(binned, matched, k, b)
                block_flags[k, b] = self.region_flags(binned, matched, k, b, parameters.motion_threshold)

        votes = dict(block_shifts)
        if "west_vote_zero" in faults:
            votes.update({(k, b): (0, 0) for k, b in votes if b == 0})
        if "west_vote_dy_bit" in faults:
            # bit 1 of the west block's dy + R cleared, as bit 5 of its encoded shift
            votes.update({(k, b): (dx, ((dy + SEARCH_RANGE) & ~2) - SEARCH_RANGE)
                          for (k, b), (dx, dy) in votes.items() if b == 0})
        shift, vote_count = self.vote(votes.values())

        error_bits = window_errors
        if abandoned and "abandoned_rows_vote" not in faults:
            error_bits |= ERROR_OVERRUN

        # frame done: flags for the next frame, history, shift
        for (k, b), word in block_flags.items():
            self._write_flags(width, k, b, word)
        clean = error_bits == 0 and not self.unclean
        if "framing_keeps_clean" in faults:
            clean = (error_bits & ~0x0F) == 0 and not self.unclean
        self.history = (self.history[1], clean)
        self.voted = (self.voted[1], shift)
        self.shift = shift
        self.unclean = False

        return FrameResult(
            parameters=parameters,
            pixels=corrected,
            coefficient_words=coefficient_words,
            keep=keep,
            bin_words=bin_words.reshape(-1),
            shift=shift,
            votes=vote_count,
            error_bits=error_bits,
            gate_open=open_frame,
            updated=int(np.count_nonzero(updating)),
            changed=changed,
            offset_changes=offset_changes,
            gain_changes=gain_changes,
            keep_low=int(np.count_nonzero(~keep)),
            block_shifts=block_shifts,
            abandoned=abandoned,
        )

    # matching
    def candidate_key(self, candidate):
        dx, dy = candidate
        if "tie_dx_first" in self.faults:
            return abs(dx) + abs(dy), dx, dy
        if "tie_magnitude" in self.faults:
            return abs(dx) + abs(dy), abs(dy), abs(dx)
        return abs(dx) + abs(dy), dy, dx

    def vote(self, shifts):
        votes = Counter(shifts)
        if not votes:
            return (0, 0), 0
        return min(votes, key=lambda s: (-votes[s],) + self.candidate_key(s)), sum(votes.values())

    def valid_candidates(self, columns, rows, k, b):
        r = SEARCH_RANGE
        out = []
        for dy in range(-r, r + 1):
            for dx in range(-r, r + 1):
                inside = 0 <= 8 * b + dx and 8 * b + 7 + dx < columns and 0 <= 8 * k + dy and 8 * k + 7 + dy < rows
                if inside or "edge_all_candidates" in self.faults:
                    out.append((dx, dy))
        return out

    def best_candidate(self, current, reference, k, b):
        rows, columns = current.shape
        block = current[8 * k:8 * k + 8, 8 * b:8 * b + 8]
        r = SEARCH_RANGE
        padded = np.zeros((rows + 2 * r, columns + 2 * r), dtype=np.int64)
        padded[r:r + rows, r:r + columns] = reference
        best = None
        for dx, dy in self.valid_candidates(columns, rows, k, b):
            y0 = 8 * k + dy + r
            x0 = 8 * b + dx + r
            sad = int(np.abs(block - padded[y0:y0 + 8, x0:x0 + 8]).sum())
            key = (sad,) + self.candidate_key((dx, dy))
            if best is None or key < best[0]:
                best = (key, (dx, dy))
        return best[1]

    def region_flags(self, current, reference, k, b, threshold):
        rows, columns = current.shape
        sx, sy = self.shift
        word = 0
        for i in range(16):
            y = 8 * k + 2 * (i // 4)
            x = 8 * b + 2 * (i % 4)
            outside = x + sx < 0 or x + 1 + sx >= columns or y + sy < 0 or y + 1 + sy >= rows
            if outside:
                flagged = "outside_not_flagged" not in self.faults
                if not flagged:
                    yr, xr = np.clip([y + sy, y + 1 + sy], 0, rows - 1), np.clip([x + sx, x + 1 + sx], 0, columns - 1)
                    residual = int(np.abs(current[y:y + 2, x:x + 2] - reference[np.ix_(yr, xr)]).sum())
                    flagged = residual > threshold
            else:
                residual = int(np.abs(current[y:y + 2, x:x + 2] - reference[y + sy:y + sy + 2, x + sx:x + sx + 2]).sum())
                flagged = residual > threshold
            word |= int(flagged) << i
        return word
