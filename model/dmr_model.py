"""Bit-exact reference model of the Niaouli-DMR stripe rebuild and pixel arithmetic."""

# Panel and record sizes
STRIPES = 320
BANDS = 3
COLORS = 3
LINES = 4
TILES_ACROSS = 80
TILES_PER_STRIPE = BANDS * COLORS * TILES_ACROSS
COEFFICIENTS = 32
BAND_WORDS = COLORS * LINES * TILES_ACROSS
STRIPE_WORDS = BANDS * BAND_WORDS
MAX_TOKEN_WORDS = 1023
MAX_TOKENS = 2 * MAX_TOKEN_WORDS
HEADER_TAG = 0xC5
TOKENS_PER_CLOCK = 4

# Transform constants
K8 = [
    [2896, 4017, 3784, 3406, 2896, 2276, 1567, 799],
    [2896, 3406, 1567, -799, -2896, -4017, -3784, -2276],
    [2896, 2276, -1567, -4017, -2896, 799, 3784, 3406],
    [2896, 799, -3784, -2276, 2896, 3406, -1567, -4017],
    [2896, -799, -3784, 2276, 2896, -3406, -1567, 4017],
    [2896, -2276, -1567, 4017, -2896, -799, 3784, -3406],
    [2896, -3406, 1567, 799, -2896, 4017, -3784, 2276],
    [2896, -4017, 3784, -3406, 2896, -2276, 1567, -799],
]

K4 = [
    [2048, 2676, 2048, 1108],
    [2048, 1108, -2048, -2676],
    [2048, -1108, -2048, 2676],
    [2048, -2676, 2048, -1108],
]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def tile_fields(index):
    """Band, color and tile of the index-th tile in record order."""
    return index // (COLORS * TILES_ACROSS), index // TILES_ACROSS % COLORS, index % TILES_ACROSS


def buffer_address(color, line, tile):
    return 320 * color + 80 * line + tile


# Header

def make_header(length, stripe=0, tag=HEADER_TAG, reserved=0):
    return (tag << 24) | (reserved << 19) | (stripe << 10) | length


def header_fields(header):
    return {
        "tag": header >> 24 & 0xFF,
        "reserved": header >> 19 & 0x1F,
        "stripe": header >> 10 & 0x1FF,
        "length": header & 0x3FF,
    }


def header_errors(words):
    """Reasons a record (header first, coef_last on its last word) is bad."""
    fields = header_fields(words[0])
    errors = []
    if fields["tag"] != HEADER_TAG:
        errors.append("tag")
    if fields["stripe"] >= STRIPES:
        errors.append("stripe")
    if fields["length"] == 0:
        errors.append("length zero")
    if len(words) - 1 != fields["length"]:
        errors.append("length mismatch")
    return errors


def stored_tokens(words):
    """Tokens that the loader keeps, two per token word, the first in bits 15:0."""
    tokens = []
    for word in words[1:1 + MAX_TOKEN_WORDS]:
        tokens.append(word & 0xFFFF)
        tokens.append(word >> 16 & 0xFFFF)
    return tokens


def make_token(run, level, reserved=0):
    return (run << 11) | (reserved << 8) | (level & 0xFF)


def token_fields(token):
    return token >> 11 & 0x1F, signed(token, 8)


def pack_tokens(tokens):
    """Token words of a token list, with a 0x0000 padding token when the count is odd."""
    padded = list(tokens) + [0] * (len(tokens) % 2)
    return [padded[i] | padded[i + 1] << 16 for i in range(0, len(padded), 2)]


# Token decoding

class DecodedStripe:
    def __init__(self):
        self.levels = []
        self.examined = []
        self.consumed = 0
        self.leftover = 0
        self.reasons = []

    @property
    def malformed(self):
        return bool(self.reasons)

    @property
    def bubbles(self):
        return sum(row_bubbles(count) for count in self.examined)

    @property
    def dense_rows(self):
        return sum(1 for count in self.examined if count > TOKENS_PER_CLOCK)


def row_bubbles(examined):
    if examined <= TOKENS_PER_CLOCK:
        return 0
    return (examined - 1) // TOKENS_PER_CLOCK


def decode_tokens(tokens):
    """Expand a token list into 720 tiles of 32 levels with the row rule."""
    decoded = DecodedStripe()
    count = len(tokens)
    index = 0
    ran_out = False
    past_row3 = False

    for _ in range(TILES_PER_STRIPE):
        levels = [0] * COEFFICIENTS
        position = -1
        ended = False

        for row in range(LINES):
            if ended:
                decoded.examined.append(0)
                continue

            last = 8 * row + 7
            examined = 0
            while True:
                token = tokens[index] if index < count else 0
                if index >= count:
                    ran_out = True
                run, level = token_fields(token)
                examined += 1

                # End of tile closes the row and is consumed
                if level == 0:
                    index += 1
                    ended = True
                    break

                # A level in a later row closes the row and stays for the next one
                target = position + 1 + run
                if target > last:
                    if row == LINES - 1:
                        past_row3 = True
                        ended = True
                    break

                levels[target] = level
                position = target
                index += 1
                if target == last and row < LINES - 1:
                    break

            decoded.examined.append(examined)

        decoded.levels.append(levels)

    decoded.consumed = index
    decoded.leftover = max(0, count - index)

    if any(count > TOKENS_PER_CLOCK for count in decoded.examined):
        decoded.reasons.append("dense row")
    if past_row3:
        decoded.reasons.append("row 3 closed by a level")
    if ran_out:
        decoded.reasons.append("tokens ran out")
    if decoded.leftover > 1:
        decoded.reasons.append("extra tokens")
    return decoded


# Transform

def dequantize(levels, steps):
    return [level * step for level, step in zip(levels, steps)]


def row_pass(coefficient_row):
    return [(sum(K8[x][u] * coefficient_row[u] for u in range(8)) + 4096) >> 13 for x in range(8)]


def column_pass(rows):
    return [
        [saturate((sum(K4[y][v] * rows[v][x] for v in range(4)) + 2048) >> 12, 8) for x in range(8)]
        for y in range(LINES)
    ]


def inverse_transform(coefficients):
    """Offsets [line][pixel] of one tile from its 32 dequantized coefficients."""
    rows = [row_pass(coefficients[8 * v:8 * v + 8]) for v in range(4)]
    return column_pass(rows)


def pack_offsets(offsets):
    word = 0
    for x, offset in enumerate(offsets):
        word |= (offset & 0xFF) << (8 * x)
    return word


def unpack_offsets(word):
    return [signed(word >> (8 * x), 8) for x in range(8)]


# Stripe rebuild

class Rebuild:
    def __init__(self, decoded, buffer, writes):
        self.decoded = decoded
        self.buffer = buffer
        self.writes = writes

    @property
    def cycles(self):
        return STRIPE_WORDS + self.decoded.bubbles


def rebuild_tokens(tokens, qtable):
    """Tile-buffer contents [band][address] and the write sequence of a token list."""
    decoded = decode_tokens(tokens)
    buffer = [[0] * BAND_WORDS for _ in range(BANDS)]
    writes = []
    for index, levels in enumerate(decoded.levels):
        band, color, tile = tile_fields(index)
        offsets = inverse_transform(dequantize(levels, qtable[color]))
        for line in range(LINES):
            address = buffer_address(color, line, tile)
            word = pack_offsets(offsets[line])
            buffer[band][address] = word
            writes.append((band, address, word))
    return Rebuild(decoded, buffer, writes)


def rebuild_record(words, qtable):
    """Rebuild of a record as sent, or None when its header check fails."""
    if header_errors(words):
        return None
    return rebuild_tokens(stored_tokens(words), qtable)


def qtable_registers(qtable):
    """QTABLE_R, QTABLE_G and QTABLE_B register words, eight per color."""
    registers = []
    for steps in qtable:
        for word in range(8):
            registers.append(sum(steps[4 * word + j] << (8 * j) for j in range(4)))
    return registers


# Pixel path

def reciprocal(low_level, high_level):
    """Reciprocal that software writes for an interval, 0 for an empty one."""
    distance = high_level - low_level
    if distance <= 0:
        return 0
    return min(65535, (131072 + distance) // (2 * distance))


def select_bands(value, levels, reciprocals):
    level0, level1, level2 = levels
    if value >= level2:
        return 2, 2, 0
    if value >= level1:
        return 1, 2, min(255, ((value - level1) * reciprocals[1] + 128) >> 8)
    if value >= level0:
        return 0, 1, min(255, ((value - level0) * reciprocals[0] + 128) >> 8)
    return 0, 0, 0


def last_row(value, levels):
    """True where the first match of the band table is its last row, below every level."""
    return all(value < level for level in levels)


def correction(value, levels, reciprocals, band_offsets, low_bypass=False):
    """Whole-code delta for one subpixel, with band_offsets in quarter codes for bands 0 to 2.

    With low_bypass (CTRL[5]) a subpixel of the last row gets no offset.
    """
    if low_bypass and last_row(value, levels):
        return 0
    low, high, fraction = select_bands(value, levels, reciprocals)
    offset_low = band_offsets[low]
    offset_high = band_offsets[high]
    product = 256 * offset_low + fraction * (offset_high - offset_low)
    return (product + 512) >> 10


def correct_subpixel(value, levels, reciprocals, band_offsets, low_bypass=False):
    return min(1023, max(0, value + correction(value, levels, reciprocals, band_offsets, low_bypass)))


def buffer_offsets(buffer, color, line, column):
    """Offsets of one subpixel in bands 0 to 2, for line 0 to 3 of the stripe."""
    word_address = buffer_address(color, line, column // 8)
    return [signed(buffer[band][word_address] >> (8 * (column % 8)), 8) for band in range(BANDS)]


def correct_pixel(data, line, column, buffer, levels, reciprocals, bypassed=(False, False, False), low_bypass=False):
    """Corrected 30-bit pixel (R in 29:20) at a line of the stripe that the buffer holds.

    bypassed holds one flag per color (R, G, B), set where BYPASS or that
    color's own CTRL bit gives it a zero offset, and low_bypass is CTRL[5].
    """
    result = 0
    for color in range(COLORS):
        shift = 20 - 10 * color
        value = data >> shift & 0x3FF
        if not bypassed[color]:
            offsets = buffer_offsets(buffer, color, line % LINES, column)
            value = correct_subpixel(value, levels, reciprocals, offsets, low_bypass)
        result |= value << shift
    return result


def bypassed_colors(control):
    """Per-color bypass flags (R, G, B) of a CTRL value: BYPASS [1], BYPASS_R [2], BYPASS_G [3], BYPASS_B [4]."""
    return tuple(bool(control >> 1 & 1 or control >> (2 + color) & 1) for color in range(COLORS))


def low_bypassed(control):
    """LOW_BYPASS (CTRL[5], release 2.3) of a CTRL value."""
    return bool(control >> 5 & 1)
