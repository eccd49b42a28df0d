"""Record encoder for synthetic mura, with the deliberately malformed variants."""

import math
import random

import dmr_model as model

PANEL_WIDTH = model.TILES_ACROSS * 8


# Random numbers drawn only through random() so that every Python 3 gives the same files

def uniform(rng, low, high):
    return low + (high - low) * rng.random()


def integer(rng, low, high):
    return low + int(rng.random() * (high - low + 1))


# Quantization table

def default_qtable():
    """Steps that grow with frequency, a little coarser in blue, with 2 and 255 among them."""
    table = []
    for color, (dc_step, slope) in enumerate([(6, 3), (5, 3), (7, 4)]):
        steps = []
        for p in range(model.COEFFICIENTS):
            v, u = divmod(p, 8)
            steps.append(dc_step if p == 0 else min(255, 4 + slope * (u + 2 * v) + color))
        table.append(steps)
    table[0][1] = 2
    table[2][31] = 255
    return table


# Forward transform

def _basis8(x, u):
    scale = math.sqrt(1 / 8) if u == 0 else 0.5
    return scale * math.cos((2 * x + 1) * u * math.pi / 16)


def _basis4(y, v):
    scale = 0.5 if v == 0 else math.sqrt(0.5)
    return scale * math.cos((2 * y + 1) * v * math.pi / 8)


def forward_transform(offsets):
    """Orthonormal 8x4 DCT of offsets [line][pixel], row-major over (v, u)."""
    return [
        sum(_basis4(y, v) * _basis8(x, u) * offsets[y][x] for y in range(4) for x in range(8))
        for v in range(4) for u in range(8)
    ]


def float_inverse(coefficients):
    return [
        [sum(_basis4(y, v) * _basis8(x, u) * coefficients[8 * v + u] for v in range(4) for u in range(8))
         for x in range(8)]
        for y in range(4)
    ]


def quantize(coefficients, steps):
    return [max(-128, min(127, int(math.floor(c / s + 0.5)))) if s else 0 for c, s in zip(coefficients, steps)]


# Row rule

def examined_counts(levels):
    """Tokens examined by each row of a tile encoded without a missing end-of-tile token."""
    counts = []
    rows_left = [any(levels[8 * v:]) for v in range(4)]
    for v in range(4):
        if not rows_left[v]:
            counts.append(0 if v and not rows_left[v - 1] else 1)
            continue
        row = levels[8 * v:8 * v + 8]
        used = sum(1 for level in row if level)
        closed_by_own = v < 3 and row[7] != 0
        counts.append(used + (0 if closed_by_own else 1))
    return counts


def make_legal(levels, steps):
    """Drop the weakest levels of every row that would examine more than four tokens."""
    levels = list(levels)
    for v in range(4):
        positions = [8 * v + u for u in range(8) if levels[8 * v + u]]
        last = 8 * v + 7
        weight = {p: abs(levels[p] * steps[p]) for p in positions}

        # Three strongest, or for rows 0 to 2 the last position plus three others
        strongest = sorted(positions, key=lambda p: -weight[p])
        keep = set(strongest[:3])
        if v < 3 and last in weight:
            others = [p for p in strongest if p != last][:3]
            if weight[last] + sum(weight[p] for p in others) >= sum(weight[p] for p in keep):
                keep = set(others) | {last}

        for p in positions:
            if p not in keep:
                levels[p] = 0
    return levels


# Tokens

def tile_tokens(levels, end_token=0):
    tokens = []
    position = -1
    for p, level in enumerate(levels):
        if level:
            tokens.append(model.make_token(p - position - 1, level))
            position = p
    tokens.append(end_token)
    return tokens


def stripe_tokens(tiles):
    tokens = []
    for levels in tiles:
        tokens.extend(tile_tokens(levels))
    return tokens


def record_words(tokens, length=None, tag=model.HEADER_TAG, reserved=0):
    words = model.pack_tokens(tokens)
    header_length = len(words) if length is None else length
    return [model.make_header(header_length & 0x3FF, 0, tag, reserved)] + words


def fit_budget(tiles, qtable, budget=model.MAX_TOKENS):
    """Drop the weakest levels of the stripe until its tokens fit the record."""
    count = len(stripe_tokens(tiles))
    if count <= budget:
        return tiles
    ranked = []
    for index, levels in enumerate(tiles):
        color = model.tile_fields(index)[1]
        for p, level in enumerate(levels):
            if level:
                ranked.append((abs(level * qtable[color][p]), index, p))
    ranked.sort()
    tiles = [list(levels) for levels in tiles]
    for _, index, p in ranked[:count - budget]:
        tiles[index][p] = 0
    return tiles


# Synthetic mura

def mura_stripe(rng, amplitude=40.0):
    """Smooth offsets [band][color][line][column] in quarter codes."""
    stripe = []
    for band in range(model.BANDS):
        band_gain = amplitude * (1.0, 0.6, 0.35)[band]
        colors = []
        for color in range(model.COLORS):
            gain = band_gain * uniform(rng, 0.7, 1.2)
            waves = [(uniform(rng, 40, 640), uniform(rng, 0, 2 * math.pi), uniform(rng, -1, 1))
                     for _ in range(4)]
            blobs = [(uniform(rng, 0, PANEL_WIDTH), uniform(rng, 6, 60), uniform(rng, -1, 1))
                     for _ in range(3)]
            lines = [(integer(rng, 0, PANEL_WIDTH - 1), uniform(rng, -0.6, 0.6)) for _ in range(2)]
            slope = uniform(rng, -0.1, 0.1)

            rows = []
            for y in range(model.LINES):
                row = []
                for x in range(PANEL_WIDTH):
                    value = sum(a * math.sin(2 * math.pi * x / period + phase) for period, phase, a in waves)
                    value += sum(a * math.exp(-((x - centre) / width) ** 2) for centre, width, a in blobs)
                    value += sum(a for column, a in lines if column == x)
                    value += slope * (y - 1.5)
                    row.append(gain * value / 2 + rng.gauss(0, 0.5))
                rows.append(row)
            colors.append(rows)
        stripe.append(colors)
    return stripe


def tile_offsets(stripe, index):
    band, color, tile = model.tile_fields(index)
    return [stripe[band][color][y][8 * tile:8 * tile + 8] for y in range(model.LINES)]


def encode_stripe(stripe, qtable):
    """Legal tiles of quantized levels for a stripe of offsets."""
    tiles = []
    for index in range(model.TILES_PER_STRIPE):
        color = model.tile_fields(index)[1]
        levels = quantize(forward_transform(tile_offsets(stripe, index)), qtable[color])
        tiles.append(make_legal(levels, qtable[color]))
    return fit_budget(tiles, qtable)


def typical_tiles(seed, qtable, amplitude=40.0):
    return encode_stripe(mura_stripe(random.Random(seed), amplitude), qtable)


# Dense record at the size limit

def dense_tile(rng, row_levels):
    """Levels of a tile whose rows each examine four tokens where their counts allow.

    A row of four levels ends at position 8v+7 and closes itself. A shorter
    row leaves position 8v+7 empty, so the next row's first level or the
    end-of-tile token closes it.
    """
    levels = [0] * model.COEFFICIENTS
    for v, count in enumerate(row_levels):
        if count == 4:
            columns = _sample(rng, range(7), 3) + [7]
        elif v == 3:
            columns = _sample(rng, range(8), count)
        else:
            columns = _sample(rng, range(7), count)
        for u in columns:
            levels[8 * v + u] = _nonzero_level(rng)
    return levels


def _sample(rng, population, count):
    pool = list(population)
    chosen = []
    for _ in range(count):
        chosen.append(pool.pop(integer(rng, 0, len(pool) - 1)))
    return chosen


def _nonzero_level(rng):
    """Mostly small levels, so that most offsets stay in range, with a few at either end."""
    if rng.random() < 0.02:
        return -128 if rng.random() < 0.5 else 127
    return integer(rng, 1, 6) * (1 if rng.random() < 0.5 else -1)


def limit_tiles(seed):
    """2,046 tokens with every examined row at four tokens wherever the budget allows.

    A full tile costs 16 tokens (4 + 4 + 4 + 3 levels and the end-of-tile
    token) against one for an empty tile. The budget of 2,046 gives 88 full
    tiles and one of seven tokens, which goes first so that the full tiles
    start at an odd token position.
    """
    rng = random.Random(seed)
    spare = model.MAX_TOKENS - model.TILES_PER_STRIPE
    full, remainder = divmod(spare, 15)
    tiles = []
    if remainder:
        tiles.append(_partial_tile(rng, remainder))
    tiles.extend(_full_tile(rng) for _ in range(full))
    tiles.extend([0] * model.COEFFICIENTS for _ in range(model.TILES_PER_STRIPE - len(tiles)))
    return tiles


def _full_tile(rng):
    return dense_tile(rng, [4, 4, 4, 3])


def _partial_tile(rng, count):
    rows = [3] * (count // 3) + ([count % 3] if count % 3 else [])
    return dense_tile(rng, rows)


# Saturating offsets

def saturating_tiles(seed, qtable):
    """Large smooth mura that clips the column pass at -128 and 127."""
    return typical_tiles(seed, qtable, amplitude=700.0)


# Malformed variants

def with_tile(tiles, index, levels):
    tiles = [list(tile) for tile in tiles]
    tiles[index] = list(levels)
    return tiles


def dense_row_tiles(tiles, index, row, count):
    """One row of count levels that does not end at position 8v+7, closed by the end-of-tile token."""
    levels = [0] * model.COEFFICIENTS
    levels[:8 * row] = tiles[index][:8 * row]
    for u in range(count):
        levels[8 * row + u] = (-1) ** u * (5 + 3 * u)
    return with_tile(tiles, index, levels)


def most_bubbles_tiles(seed):
    """Rows of four levels closed by the next token, which cost a bubble each, filling the record."""
    rng = random.Random(seed)
    spare = model.MAX_TOKENS - model.TILES_PER_STRIPE
    tiles = [[0] * model.COEFFICIENTS for _ in range(model.TILES_PER_STRIPE)]
    index = 1
    while spare >= 4:
        levels = tiles[index]
        for v in range(4):
            if spare < 4:
                break
            for u in _sample(rng, range(7), 4):
                levels[8 * v + u] = integer(rng, 1, 40) * (1 if rng.random() < 0.5 else -1)
            spare -= 4
        index += 1
    return tiles


def past_row3_tokens(tiles, index):
    """Tokens without the end-of-tile token of one tile, whose next tile starts so late that
    its first level lands past position 31 and starts that tile cleanly."""
    last = max(p for p, level in enumerate(tiles[index]) if level)
    following = [0] * model.COEFFICIENTS
    following[31] = -9
    if last >= 1:
        following[30] = 9
    return missing_end_tokens(with_tile(tiles, index + 1, following), index)


def past_row3_word_tokens(tiles, starts):
    """Tokens in which, from each tile of starts on, one tile stops in row 0 without its end-of-tile
    token and the next tile's first level, at position 29, closes its row 3 from past position 31.

    The decoder reads four tokens per clock, so that level is placed first in its read word (a token
    index divisible by four), where no level of the row precedes it. The sum of run + 1 over the
    tokens before it, modulo 256, has bit 6 set. This sum is where the next tile's positions count
    from, so an error in bit 6 of it moves every later level out of its tile.
    """
    following = [0] * model.COEFFICIENTS
    following[29] = -9
    following[31] = 7
    pending = sorted(starts)
    tokens = []
    skip = False
    for index, levels in enumerate(tiles):
        if skip:
            skip = False
            continue
        if pending and index >= pending[0] and index + 1 < len(tiles):
            opened = _row0_opening(tokens)
            if opened is not None:
                tokens.extend(opened)
                tokens.extend(tile_tokens(following))
                pending.pop(0)
                skip = True
                continue
        tokens.extend(tile_tokens(levels))
    if pending:
        raise ValueError("no aligned place for a level past position 31 after tile %d" % pending[0])
    return tokens


def _row0_opening(tokens):
    """Tokens of a tile with levels in row 0 only and no end-of-tile token, such that the token after
    them starts a read word with bit 6 of the running sum before it set, or None."""
    total = sum(model.token_fields(token)[0] + 1 for token in tokens)
    for count in (1, 2, 3):
        if (len(tokens) + count) % model.TOKENS_PER_CLOCK:
            continue
        for last in range(max(2, count - 1), 8):
            positions = list(range(count - 1)) + [last]
            if (total + last + 1) >> 6 & 1:
                levels = [0] * model.COEFFICIENTS
                for number, position in enumerate(positions):
                    levels[position] = (6, -5, 4)[number]
                return tile_tokens(levels)[:-1]
    return None


def missing_end_tokens(tiles, index):
    """Tokens with the end-of-tile token of one tile left out, so the next tile runs into it."""
    tokens = []
    for number, levels in enumerate(tiles):
        tile = tile_tokens(levels)
        tokens.extend(tile[:-1] if number == index else tile)
    return tokens


def most_bubbles_tokens(seed):
    """Tokens that cost the most bubbles: tiles of four rows of four levels with no end-of-tile
    token, each row closed by the next level and row 3 by the next tile's first level, until the
    record is full and the tokens run out. The first tile is empty so that the first row has no bubble."""
    rng = random.Random(seed)
    positions = [0, 1, 2, 3, 8, 9, 10, 11, 16, 17, 18, 19, 28, 29, 30, 31]
    tokens = [0]
    while len(tokens) < model.MAX_TOKENS:
        previous = -1
        for position in positions[:model.MAX_TOKENS - len(tokens)]:
            level = integer(rng, 1, 12) * (1 if rng.random() < 0.5 else -1)
            tokens.append(model.make_token(position - previous - 1, level))
            previous = position
    return tokens
