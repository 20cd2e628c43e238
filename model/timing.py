from dataclasses import dataclass

from transom_nuc import SEARCH_RANGE

# TIMING FIGURES, explained with the runs in cases.py
BLOCK_CLOCKS = (72, 320)
BAND_WRITE = (2, 8)
FIRST_WORD_LATENCY = (8, 40)
VOTE_TAIL = (165, 282)
START_CHECKS = (4, 16)
DMA_REACTION = (40, 150)
ADMISSION = (2, 10)
LAST_ROW_DEADLINE = 8192
BAND_SLOTS = 24


@dataclass(frozen=True)
class Span:
    low: int
    high: int

    def __add__(self, other):
        if isinstance(other, Span):
            return Span(self.low + other.low, self.high + other.high)
        if isinstance(other, tuple):
            return Span(self.low + other[0], self.high + other[1])
        return Span(self.low + other, self.high + other)

    def __sub__(self, other):
        return Span(self.low - other.high, self.high - other.low)

    def later(self, other):
        return Span(max(self.low, other.low), max(self.high, other.high))


@dataclass
class RowOutcome:
    frame: int
    row: int
    abandoned: bool
    start: Span
    finish: Span
    deadline: Span
    margin: int        # clocks by which the outcome holds at the worst bounds
    started_before: bool


class Timeline:
    def __init__(self, width, height, line_blank, frame_blank, back_to_back=(), starves=None, line_factor=1,
                 band_slack=0):
        self.width = width
        self.height = height
        self.line = width * line_factor + line_blank
        self.band_slack = band_slack
        self.line_blank = line_blank
        self.frame_blank = frame_blank
        self.back_to_back = set(back_to_back)
        self.starves = starves or {}
        self.outcomes = []
        self.late = {}
        self.bands = {}
        self.clocks = 0

    def run(self, frames):
        # Times within a frame count from its first pixel, and the s_prevbin_ rows from the moment the DMA starts
        # that frame's s_prev_ and s_prevbin_ (its start of frame for frame 0). The spread of one frame does not
        # then pile up in the next.
        words = self.width // 32
        rows = self.height // 64
        binned_rows = self.height // 8
        blocks = self.width // 64
        carried = None
        for n in range(frames):
            if n == 0:
                pixel0 = Span(*ADMISSION)
                band_start = Span(0, 0)
            else:
                # the last frame's last pixel and its last s_prevbin_ word, both counted from its vote done
                last, band_end = carried
                reaction = Span(*DMA_REACTION)
                gap = 0 if n in self.back_to_back else self.line_blank + self.frame_blank
                start = ((last + gap) - reaction).later(Span(*START_CHECKS) - reaction)
                pixel0 = start.later(Span(*ADMISSION))
                self.clocks += previous_vote.high + reaction.high + pixel0.high
                band_start = Span(0, 0).later(band_end - reaction)
            # A binned row past the band's 24 slots waits until the block rows that need its slot's row
            # have finished, and s_prevbin_ waits with it.
            band = self.bands[n] = {}
            finished = []
            clock = band_start

            def band_row(j):
                nonlocal clock
                while len(band) <= j:
                    i = len(band)
                    clock = clock + self.starves.get((n, i), 0)
                    if i >= BAND_SLOTS:
                        clock = clock.later(finished[(i - BAND_SLOTS + SEARCH_RANGE) // 8] + pixel0)
                    band[i] = clock + words + BAND_WRITE + (0, self.band_slack) - pixel0
                    clock = clock + words
                return band[j]

            def first_word(j):
                return Span(0, 0) + (8 * j + 7) * self.line + 31 + FIRST_WORD_LATENCY

            last = Span(0, 0) + (self.height - 1) * self.line + self.width
            done = None
            for k in range(rows):
                ring = first_word(8 * k + 7) + words
                need = band_row(min(8 * k + 7 + SEARCH_RANGE, binned_rows - 1))
                ready = ring.later(need)
                if done is not None:
                    ready = ready.later(done)
                finish = ready + (blocks * BLOCK_CLOCKS[0], blocks * BLOCK_CLOCKS[1])
                if 8 * k + 12 < binned_rows:
                    deadline = first_word(8 * k + 12)
                else:
                    deadline = last + LAST_ROW_DEADLINE
                if finish.high < deadline.low:
                    abandoned, margin = False, deadline.low - finish.high
                elif finish.low > deadline.high:
                    abandoned, margin = True, finish.low - deadline.high
                else:
                    raise ValueError(f"frame {n} block row {k}: finish {finish} meets its deadline {deadline}")
                self.outcomes.append(RowOutcome(n, k, abandoned, ready, finish, deadline, margin,
                                                ready.high < deadline.low))
                done = deadline if abandoned else finish
                finished.append(done)
            vote = done + VOTE_TAIL
            last_band = band_row(binned_rows - 1)
            if last_band.low > vote.high:
                self.late[n] = last_band.low - vote.high
            elif last_band.high >= vote.low:
                raise ValueError(f"frame {n}: the last s_prevbin_ row {last_band} meets the vote done {vote}")
            if abandoned:
                band_end = (clock + (0, self.band_slack) - pixel0) - vote
            else:
                # the last block row needed the last binned row, so the vote comes after it
                band_end = Span(-10 ** 9, -(blocks * BLOCK_CLOCKS[0] + VOTE_TAIL[0]))
            carried = (last - vote, band_end)
            previous_vote = vote
        self.clocks += vote.high
        return self

    def late_prevbin(self):
        return set(self.late)

    def overruns(self):
        out = {}
        for outcome in self.outcomes:
            if outcome.abandoned:
                out.setdefault(outcome.frame, set()).add(outcome.row)
        return out
