import math
from dataclasses import dataclass

import numpy as np

from closed_loop import Scene
from transom_nuc import rnd, tau_powers

# Scenes use integer arithmetic and the legacy RandomState only, so that they come out the same on every
# platform and every numpy version.

TILE = 128
HEIGHT = 128
# Each scene is exposed at its own temperature offset, which its runs write to TAU. Together with the -32,768 of
# the register run, the Booth digits of tau, tau2 and tau3 take each of their eight codes at least three times.
SCENE_TAU = {0: 3277, 1: 3277, 2: -9543, 3: -8550, 4: 8937}


def box(values, radius):
    size = 2 * radius + 1
    sums = np.cumsum(np.cumsum(np.pad(values, ((1, 0), (1, 0))), axis=0), axis=1)
    window = sums[size:, size:] - sums[:-size, size:] - sums[size:, :-size] + sums[:-size, :-size]
    return window // (size * size)


def normalize(values, low, high):
    mean = int(values.sum()) // values.size
    spread = math.isqrt(int(((values - mean) ** 2).sum()) // values.size) or 1
    middle = (low + high) // 2
    half = (high - low) // 2
    return np.clip(middle + (values - mean) * half // (2 * spread), low, high)


def texture(rng, height, width, radius, low, high, passes=3):
    grow = 2 * radius * passes
    values = rng.randint(0, 4096, size=(height + grow, width + grow)).astype(np.int64)
    for _ in range(passes):
        values = box(values, radius)
    return normalize(values, low, high)


def periodic_texture(rng, height, period, radius, low, high, passes=3):
    """A texture that repeats every period columns, filtered across the seam as everywhere else."""
    grow = 2 * radius * passes
    values = rng.randint(0, 4096, size=(height + grow, period)).astype(np.int64)
    values = np.concatenate([values[:, period - grow // 2:], values, values[:, :grow - grow // 2]], axis=1)
    for _ in range(passes):
        values = box(values, radius)
    return normalize(values, low, high)


# FIXED PATTERN
@dataclass(frozen=True)
class Pattern:
    """The focal plane's true offset and gain, its factory terms, and the refined terms the memory starts from."""
    a1: np.ndarray
    a2: np.ndarray
    a3: np.ndarray
    g1: np.ndarray
    offset: np.ndarray
    gain: np.ndarray
    o: np.ndarray
    g: np.ndarray

    def coefficients(self):
        return np.stack([self.a1, self.a2, self.a3, self.g1, self.o, self.g], axis=1)


def fixed_pattern(seed=512, width=TILE, height=HEIGHT, offset_error=200, gain_error=200):
    """One pixel in 61 has factory terms at full scale, so that every product and saturation meets its corners."""
    rng = np.random.RandomState(seed)
    n = width * height
    a1 = rng.randint(-4000, 4001, n).astype(np.int64)
    a2 = rng.randint(-3000, 3001, n).astype(np.int64)
    a3 = rng.randint(-2000, 2001, n).astype(np.int64)
    g1 = rng.randint(-1000, 1001, n).astype(np.int64)
    corners = np.arange(n) % 61 == 30
    signs = np.where(rng.randint(0, 2, n) == 1, 1, -1)
    a1[corners] = np.where(signs[corners] > 0, 32767, -32768)
    a2[corners] = 32767 * signs[corners]
    a3[corners] = -32768 * (signs[corners] > 0) + 32767 * (signs[corners] < 0)
    g1[corners] = np.where(rng.randint(0, 2, n)[corners] == 1, 32767, -32768)
    offset = rng.randint(-2400, 2401, n).astype(np.int64)
    gain = rng.randint(15600, 17201, n).astype(np.int64)
    o = np.clip(offset + rng.randint(-offset_error, offset_error + 1, n), -32768, 32767)
    g = np.clip(gain + rng.randint(-gain_error, gain_error + 1, n), 0, 65535)
    return Pattern(a1, a2, a3, g1, offset, gain, o, g)


PATTERN = fixed_pattern()


def expose(rng, truth, pattern, tau, noise=2):
    """Raw tiles of the focal plane looking at the truth tiles, at temperature offset tau."""
    height, width = truth[0].shape
    n = width * height
    tau2, tau3 = tau_powers(tau)
    physical_offset = pattern.offset + rnd(pattern.a1 * tau + pattern.a2 * tau2 + pattern.a3 * tau3, 15)
    physical_gain = pattern.gain + rnd(pattern.g1 * tau, 15)
    raw = []
    for image in truth:
        scene = image.reshape(n).astype(np.int64)
        eighths = (scene * 16384 * 8 + physical_gain // 2) // physical_gain + physical_offset
        values = (eighths + 4) >> 3
        if noise:
            values = values + rng.randint(-noise, noise + 1, n)
        raw.append(np.clip(values, 0, 16383).reshape(height, width))
    return raw


# CONTENT
class Camera:
    """A background that repeats every TILE columns, seen through a window that pans by whole binned pixels,
    with patches on top that move by their own shifts. Every frame is stored as one period."""

    def __init__(self, rng, margin=64, radius=7, low=2500, high=7500):
        self.margin = margin
        self.background = periodic_texture(rng, HEIGHT + 2 * margin, TILE, radius, low, high)
        self.patches = []

    def flat(self, x, y, width, height, value):
        self.background[self.margin + y:self.margin + y + height, x:x + width] = value

    def stripes(self, y, height, low, high):
        # columns alternating by more than the gradient threshold fail the gradient test everywhere
        self.background[self.margin + y:self.margin + y + height, :] = np.where(np.arange(TILE) % 2 == 0, high, low)

    def patch(self, rng, x, y, width, height, moves, radius=3, low=3000, high=8000):
        self.patches.append((x, y, texture(rng, height, width, radius, low, high), moves))

    def frames(self, pans):
        """pans[n] is the shift (binned pixels) voted between frames n - 1 and n, content moving by -8 S."""
        out = []
        ox = oy = 0
        columns = np.arange(TILE)
        for n, (sx, sy) in enumerate(pans):
            ox += 8 * sx
            oy += 8 * sy
            rows = self.background[self.margin + oy:self.margin + oy + HEIGHT]
            image = rows[:, (columns + ox) % TILE].copy()
            for x, y, values, moves in self.patches:
                px = x - 8 * sum(s[0] for s in moves[:n + 1])
                py = y - 8 * sum(s[1] for s in moves[:n + 1])
                h, w = values.shape
                y0, y1 = max(0, py), min(HEIGHT, py + h)
                if y0 < y1:
                    image[y0:y1, (px + np.arange(w)) % TILE] = values[y0 - py:y1 - py]
            out.append(image)
        return out


def quadrant_frames(rng, pans_by_quadrant, dark=None, decorate=None, radius=4):
    """Each 64 x 64 quadrant shows its own texture, moving by its own shift. The first dark[q] columns of its
    first window, and all west of them, are black, so that what enters from the west edge looks like the zero
    beyond the frame. decorate(q, texture, margin) may draw on a texture before the frames are cut from it."""
    half = HEIGHT // 2
    count = len(next(iter(pans_by_quadrant.values())))
    margin = 8 * 4 * count
    textures = {q: texture(rng, half + 2 * margin, half + 2 * margin, radius, 2000, 8000) for q in pans_by_quadrant}
    for q, columns in (dark or {}).items():
        textures[q][:, :margin + columns] = 0
    if decorate:
        for q in textures:
            decorate(q, textures[q], margin)
    frames = []
    offsets = {q: [0, 0] for q in pans_by_quadrant}
    for n in range(count):
        image = np.zeros((HEIGHT, TILE), dtype=np.int64)
        for (qy, qx), pans in pans_by_quadrant.items():
            offsets[qy, qx][0] += 8 * pans[n][0]
            offsets[qy, qx][1] += 8 * pans[n][1]
            ox, oy = offsets[qy, qx]
            image[qy * half:(qy + 1) * half, qx * half:(qx + 1) * half] = \
                textures[qy, qx][margin + oy:margin + oy + half, margin + ox:margin + ox + half]
        frames.append(image)
    return frames


def scene_of_truth(rng, truth, tau):
    return Scene(TILE, HEIGHT, expose(rng, truth, PATTERN, tau), PATTERN.coefficients(), truth)


# SCENES
# In a frame of two block rows and two block columns every block stands at a corner, and sees only the shifts
# that keep its window inside the frame. A pan of the whole frame would reach half the blocks and tie with
# whatever the others find, so the pans below move the west quadrants by the shift that is to win and give
# each east quadrant a motion of its own. Repeated every 128 columns, the same holds in a 1280-pixel frame.
def decorations(q, values, margin):
    if q == (1, 0):
        # columns alternating by more than the gradient threshold fail the gradient test everywhere
        values[margin + 16:margin + 24, :] = np.where(np.arange(values.shape[1]) % 2 == 0, 6200, 5400)
        values[margin + 40:margin + 56, margin + 8:margin + 40] = 5000
    if q == (0, 0):
        values[margin + 8:margin + 24, margin + 16:margin + 56] = 4600


def moving_scene():
    """Still in frames 0 and 1 but for the north-east quadrant, a pan of (2, 0) in frame 2, still again in
    frame 3."""
    rng = np.random.RandomState(1280)
    pans = {
        (0, 0): [(0, 0), (0, 0), (2, 0), (0, 0)],
        (1, 0): [(0, 0), (0, 0), (2, 0), (0, 0)],
        (0, 1): [(0, 0), (-1, 0), (-1, 0), (-1, 0)],
        (1, 1): [(0, 0), (0, 0), (0, -2), (0, 0)],
    }
    return scene_of_truth(rng, quadrant_frames(rng, pans, decorate=decorations, radius=6), SCENE_TAU[0])


def deciding_scene():
    """Frame 1: the west quadrants move by (1, 0) and the east ones hold still, so that (0, 0) wins a tie of
    equal halves. Frame 2: each quadrant moves by its own shift, and (0, 2) of the north-west quadrant wins a
    four-way tie on its magnitude. In a row of periods every block thus decides the vote in frame 1 or in
    frame 2, so that no entry of the row's list of shifts can change unseen. The winner of frame 2 is a
    vertical shift of 2, so that bit 1 of dy + R is set at a search range of 4 as at 5."""
    rng = np.random.RandomState(1280)
    pans = {
        (0, 0): [(0, 0), (1, 0), (0, 2), (0, 0)],
        (1, 0): [(0, 0), (1, 0), (3, 0), (0, 0)],
        (0, 1): [(0, 0), (0, 0), (-3, 0), (0, 0)],
        (1, 1): [(0, 0), (0, 0), (0, -3), (0, 0)],
    }
    return scene_of_truth(rng, quadrant_frames(rng, pans, decorate=decorations, radius=6), SCENE_TAU[4])


def still_scene():
    rng = np.random.RandomState(128)
    camera = Camera(rng, margin=16)
    camera.flat(8, 72, 40, 20, 4800)
    camera.stripes(96, 8, 5400, 6200)
    camera.patch(rng, 20, 20, 40, 24, [(0, 0)] + [(-2, 0)] * 6)
    return scene_of_truth(rng, camera.frames([(0, 0)] * 7), SCENE_TAU[1])


def panning_scene():
    """The whole scene pans by one binned pixel a frame from frame 1 on. Its runs are 192 pixels wide, so that
    two of three block columns see the pan."""
    rng = np.random.RandomState(192)
    camera = Camera(rng)
    camera.flat(80, 16, 40, 40, 5600)
    camera.flat(16, 80, 48, 32, 4400)
    return scene_of_truth(rng, camera.frames([(0, 0)] + [(1, 0)] * 5), SCENE_TAU[2])


def vote_scene():
    """Frame 1: four shifts of one magnitude, one vote each, so that the order of candidates decides.
    Frame 2: the west quadrants move out of their blocks' reach, with black coming in from the edge."""
    rng = np.random.RandomState(64)
    pans = {
        (0, 0): [(0, 0), (1, 1), (-2, 0)],
        (0, 1): [(0, 0), (-2, 0), (-4, 0)],
        (1, 0): [(0, 0), (0, -2), (-2, 0)],
        (1, 1): [(0, 0), (-1, -1), (-1, 0)],
    }
    return scene_of_truth(rng, quadrant_frames(rng, pans, dark={(0, 0): 24, (1, 0): 32}), SCENE_TAU[3])


SCENES = {
    0: moving_scene,
    1: still_scene,
    2: panning_scene,
    3: vote_scene,
    4: deciding_scene,
}

# scenes that take their coefficient tile from another scene's folder
SHARED_COEFFICIENTS = {1: 0, 2: 0, 3: 0, 4: 0}
