# ----------------------------------------------------------------------------
# codec.py  Quantizer and adaptive Golomb-Rice substream code
# ----------------------------------------------------------------------------

STEP_ONE = 16
K_INITIAL = 2
K_MAX = 14
RUN_K = 3
ESCAPE_ZEROS = 24
ESCAPE_BITS = 16
RUN_LIMIT = 65535
WORD_BITS = 64
VALUE_MASK = 0xFFFF


# ----------------------------------------------------------------------------
# Quantizer
# ----------------------------------------------------------------------------

def saturate16(value):
    if value < -32768:
        return -32768
    if value > 32767:
        return 32767
    return value


def quantize(coefficient, step):
    magnitude = (abs(coefficient) * STEP_ONE) // step
    if coefficient < 0:
        return saturate16(-magnitude)
    return saturate16(magnitude)


def dequantize(level, step):
    return saturate16((level * step + 8) >> 4)


# ----------------------------------------------------------------------------
# Symbols
# ----------------------------------------------------------------------------

def zigzag(level):
    if level >= 0:
        return 2 * level
    return -2 * level - 1


def unzigzag(value):
    if value & 1:
        return -((value + 1) >> 1)
    return value >> 1


def next_k(k, value):
    prefix = value >> k
    if prefix >= 2:
        return min(k + 1, K_MAX)
    if prefix == 0 and k > 0 and value < (1 << (k - 1)):
        return k - 1
    return k


def symbol_bits(value, k):
    prefix = value >> k
    if prefix >= ESCAPE_ZEROS:
        return "0" * ESCAPE_ZEROS + "1" + format(value, "016b")
    if k == 0:
        return "0" * prefix + "1"
    return "0" * prefix + "1" + format(value & ((1 << k) - 1), "0%db" % k)


def read_symbol(bits, position, k, value_mask=VALUE_MASK):
    # Returns (value, end, escaped), or None when the symbol runs past the bits held.
    available = len(bits)
    one = bits.find("1", position, position + ESCAPE_ZEROS)
    if one >= 0:
        end = one + 1 + k
        if end > available:
            return None
        value = (one - position) << k
        if k:
            value |= int(bits[one + 1:end], 2)
        # The decoder keeps 16 bits of a value. Only a damaged substream
        # codes more, since a level saturates at 16 bits.
        return value & value_mask, end, False

    # The zero count saturates at 24, so the bit after 24 zeros is taken as the marker whatever it holds.
    end = position + ESCAPE_ZEROS + 1 + ESCAPE_BITS
    if end > available:
        return None
    return int(bits[end - ESCAPE_BITS:end], 2), end, True


def words_of_bits(bits):
    padding = -len(bits) % WORD_BITS
    bits = bits + "0" * padding
    return [int(bits[index:index + WORD_BITS], 2) for index in range(0, len(bits), WORD_BITS)]


def bits_of_words(words):
    return "".join(format(word, "064b") for word in words)


def zero_runs(values):
    runs = [0] * (len(values) + 1)
    for index in range(len(values) - 1, -1, -1):
        if values[index] == 0:
            runs[index] = runs[index + 1] + 1
    return runs


# ----------------------------------------------------------------------------
# Substream of one (plane, decoder, frame)
# ----------------------------------------------------------------------------

class Substream:

    def __init__(self):
        self.words = []
        self.starts = []
        self.positions = []
        self.bit_length = 0
        self.runs = 0
        self.capped_runs = 0
        self.escapes = 0


def encode_substream(order, positions, values, runs_after):
    substream = Substream()
    k_state = [K_INITIAL] * 10
    run_state = [0] * 10
    index_state = [0] * 10
    pieces = []
    bit_position = 0

    for position in positions:
        band = order[position]
        index = index_state[band]
        index_state[band] = index + 1
        if run_state[band]:
            run_state[band] -= 1
            continue

        value = zigzag(values[band][index])
        k = k_state[band]
        code = symbol_bits(value, k)
        if value >> k >= ESCAPE_ZEROS:
            substream.escapes += 1
        k_state[band] = next_k(k, value)

        # zero run follows a zero coded with k = 0
        if value == 0 and k == 0:
            run = runs_after[band][index + 1]
            if run > RUN_LIMIT:
                run = RUN_LIMIT
                substream.capped_runs += 1
            code += symbol_bits(run, RUN_K)
            if run >> RUN_K >= ESCAPE_ZEROS:
                substream.escapes += 1
            run_state[band] = run
            substream.runs += 1

        substream.starts.append(bit_position)
        substream.positions.append(position)
        bit_position += len(code)
        pieces.append(code)

    substream.bit_length = bit_position
    substream.words = words_of_bits("".join(pieces))
    return substream


class Decoded:

    def __init__(self, values):
        self.values = values
        self.end = 0
        self.starved = False


def decode_substream(bits, order, positions, band_sizes, value_mask=VALUE_MASK):
    values = [[0] * size for size in band_sizes]
    decoded = Decoded(values)
    k_state = [K_INITIAL] * 10
    run_state = [0] * 10
    index_state = [0] * 10
    bit_position = 0

    for position in positions:
        band = order[position]
        index = index_state[band]
        index_state[band] = index + 1
        if run_state[band]:
            run_state[band] -= 1
            continue

        k = k_state[band]
        symbol = read_symbol(bits, bit_position, k, value_mask)
        if symbol is None:
            decoded.starved = True
            break
        value, end, escaped = symbol
        if escaped:
            k_state[band] = min(k + 1, K_MAX)
        else:
            # The parameter follows the zero count, also where the value
            # kept is shorter than the one coded.
            zeros = end - 1 - k - bit_position
            k_state[band] = next_k(k, (zeros << k) | (value & ((1 << k) - 1)))

        # zero run
        if value == 0 and k == 0:
            run = read_symbol(bits, end, RUN_K)
            if run is None:
                decoded.starved = True
                break
            run_state[band] = run[0]
            end = run[1]

        values[band][index] = unzigzag(value)
        bit_position = end

    decoded.end = bit_position
    return decoded
