import numpy as np

try:
    from . import harness
except ImportError:
    import harness

from transom_nuc import (ERROR_OVERRUN, GEOMETRY, RESET_VALUES, SEARCH_RANGE, Block, geometry_value, pack_words)


def test_candidate_order():
    block = Block()
    order = sorted(((dx, dy) for dx in range(-2, 3) for dy in range(-2, 3)), key=block.candidate_key)
    assert order[:5] == [(0, 0), (0, -1), (-1, 0), (1, 0), (0, 1)]
    assert order[5:9] == [(0, -2), (-1, -1), (1, -1), (-2, 0)]


def test_vote_ties():
    block = Block()
    assert block.vote([(1, 0), (1, 0), (0, 1), (0, 1), (-1, 0)]) == ((1, 0), 5)
    assert block.vote([(1, 1), (1, -1)]) == ((1, -1), 2)
    assert block.vote([(2, 1), (-1, 2), (3, -2), (-2, -2)]) == ((2, 1), 4)
    assert block.vote([(4, 4), (4, 4), (0, 0)]) == ((4, 4), 3)
    assert block.vote([]) == ((0, 0), 0)


def test_edge_block_candidates():
    block = Block()
    r = SEARCH_RANGE
    corner = block.valid_candidates(16, 16, 0, 0)
    assert len(corner) == (r + 1) ** 2 and all(dx >= 0 and dy >= 0 for dx, dy in corner)
    corner = block.valid_candidates(16, 16, 1, 1)
    assert len(corner) == (r + 1) ** 2 and all(dx <= 0 and dy <= 0 for dx, dy in corner)
    edge = block.valid_candidates(32, 16, 0, 1)
    assert len(edge) == (2 * r + 1) * (r + 1)
    assert len(block.valid_candidates(32, 32, 1, 1)) == (2 * r + 1) ** 2


def test_block_finds_the_shift_and_breaks_sad_ties():
    rng = np.random.RandomState(3)
    reference = rng.randint(0, 256, (32, 32))
    block = Block()
    # cur(x, y) = prev(x + 3, y + 2) inside the block (1, 1)
    current = np.zeros_like(reference)
    current[8:16, 8:16] = reference[10:18, 11:19]
    assert block.best_candidate(current, reference, 1, 1) == (3, 2)
    flat = np.full((32, 32), 50)
    assert block.best_candidate(flat, flat, 1, 1) == (0, 0)
    # two equal minima at (1, 0) and (0, 1): the smaller dy wins
    stripes = np.zeros((32, 32), dtype=np.int64)
    stripes[8:16, 8:16] = 9
    reference = np.zeros((32, 32), dtype=np.int64)
    reference[8:16, 9:17] = 9
    reference[9:17, 8:16] = 9
    assert block.best_candidate(stripes, reference, 1, 1) in ((1, 0), (0, 1))
    assert block.best_candidate(stripes, reference, 1, 1) == (1, 0)


def test_region_flags_at_the_shift_in_force():
    block = Block()
    rng = np.random.RandomState(4)
    image = rng.randint(0, 256, (16, 16))
    assert block.region_flags(image, image, 0, 0, 0) == 0
    block.shift = (1, 0)
    moved = np.zeros_like(image)
    moved[:, :15] = image[:, 1:]
    word = block.region_flags(moved, image, 0, 1, 0)
    # the east column of regions of the east block looks outside the frame
    assert word == 0x8888
    assert block.region_flags(moved, image, 0, 0, 0) == 0
    block.shift = (0, -1)
    assert block.region_flags(image, image, 0, 0, 1023) == 0x000F


def test_abandoned_row_votes_nothing_and_flags_everything():
    registers = dict(RESET_VALUES)
    registers[GEOMETRY] = geometry_value(128, 128)
    block = Block()
    parameters, _ = block.commit(registers)
    n = 128 * 128
    rng = np.random.RandomState(5)
    raw = rng.randint(1000, 9000, n)
    coefficients = np.zeros((n, 6), dtype=np.int64)
    coefficients[:, 5] = 16384
    real = np.ones(n, dtype=bool)
    binned = (raw.reshape(16, 8, 16, 8).sum(axis=(1, 3)) >> 12)
    prevbin = pack_words(binned).reshape(-1)
    result = block.process(parameters, raw, real, coefficients, real, raw, real, prevbin,
                           np.ones(64, dtype=bool), abandoned={0})
    assert result.votes == 2 and set(result.block_shifts) == {(1, 0), (1, 1)}
    assert result.error_bits == ERROR_OVERRUN and result.shift == (0, 0)
    assert block.flags[0] == (0xFFFF, 0xFFFF) and block.flags[1] == (0, 0)
    result = block.process(parameters, raw, real, coefficients, real, raw, real, None, None)
    assert result.votes == 0 and result.error_bits == ERROR_OVERRUN


if __name__ == "__main__":
    harness.main(globals())
