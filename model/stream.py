# ----------------------------------------------------------------------------
# stream.py  Compressed stream writer and reader
# ----------------------------------------------------------------------------

import bisect

import codec
import schedule
import transform

PLANES = 4
FRAME_TAG = 0xA
PACKET_TAG = 0x5
PACKET_WORDS = 8
WIDTH_MAX = 4096
HEIGHT_MAX = 2160

ERR_HEADER = 0x1
ERR_INDEX = 0x2
ERR_PARITY = 0x4
ERR_LENGTH = 0x8
STARVED_SHIFT = 4
STOPPED = 0x100
CLOSE_MARKER = 0


def default_steps():
    return [[codec.STEP_ONE] * 10 for plane in range(PLANES)]


# ----------------------------------------------------------------------------
# Header words
# ----------------------------------------------------------------------------

def frame_header(width, height, parity):
    return (FRAME_TAG << 60) | (parity << 56) | (width << 16) | height


def packet_header(parity, plane, decoder, length):
    return (PACKET_TAG << 60) | (parity << 56) | (plane << 52) | (decoder << 48) | length


def frame_size_valid(width, height):
    if width % 16 or height % 16:
        return False
    return 16 <= width <= WIDTH_MAX and 16 <= height <= HEIGHT_MAX


# ----------------------------------------------------------------------------
# Plane layout
# ----------------------------------------------------------------------------

def planes_of_bayer(bayer):
    planes = []
    for plane in range(PLANES):
        row_offset = plane >> 1
        column_offset = plane & 1
        planes.append([row[column_offset::2] for row in bayer[row_offset::2]])
    return planes


def band_sizes(width_units, height_units):
    sizes = []
    for band in range(10):
        columns, rows = schedule.band_shape(band, width_units, height_units)
        sizes.append(columns * rows)
    return sizes


def rows_of_band(values, columns):
    return [values[index:index + columns] for index in range(0, len(values), columns)]


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

class Packet:

    def __init__(self, key, plane, decoder, sequence, words):
        self.key = key
        self.plane = plane
        self.decoder = decoder
        self.sequence = sequence
        self.words = words
        self.parity = 0

    def stream_words(self):
        header = packet_header(self.parity, self.plane, self.decoder, len(self.words))
        return [header] + self.words


class EncodedFrame:

    def __init__(self, width, height, parity, base):
        self.width = width
        self.height = height
        self.parity = parity
        self.base = base
        self.packets = []
        self.substreams = []

    def stream_words(self):
        words = [frame_header(self.width, self.height, self.parity)]
        for packet in self.packets:
            words.extend(packet.stream_words())
        return words


def encode_frame(planes, steps, parity, decoder_count, base):
    height = 2 * len(planes[0])
    width = 2 * len(planes[0][0])
    width_units, height_units = schedule.frame_units(width, height)
    order = schedule.coefficient_order(width_units, height_units)
    sequences = schedule.decoder_positions(order, decoder_count)
    frame = EncodedFrame(width, height, parity, base)

    for plane, samples in enumerate(planes):
        bands = transform.forward(samples)
        values = []
        for band in range(10):
            step = steps[plane][band]
            values.append([codec.quantize(value, step) for row in bands[band] for value in row])
        runs_after = [codec.zero_runs(band_values) for band_values in values]

        plane_substreams = []
        for decoder in range(decoder_count):
            substream = codec.encode_substream(order, sequences[decoder], values, runs_after)
            plane_substreams.append(substream)

            # first-needed key of each packet
            for first in range(0, len(substream.words), PACKET_WORDS):
                code = bisect.bisect_right(substream.starts, first * codec.WORD_BITS) - 1
                key = base + substream.positions[code]
                words = substream.words[first:first + PACKET_WORDS]
                packet = Packet(key, plane, decoder, first // PACKET_WORDS, words)
                packet.parity = parity
                frame.packets.append(packet)
        frame.substreams.append(plane_substreams)

    frame.packets.sort(key=lambda packet: (packet.key, packet.plane, packet.decoder, packet.sequence))
    return frame


def encode_stream(frames, decoder_count):
    encoded = []
    base = 0
    for number, (planes, steps) in enumerate(frames):
        frame = encode_frame(planes, steps, number & 1, decoder_count, base)
        encoded.append(frame)
        base += frame.width * frame.height // 4
    return encoded


def stream_words(encoded):
    words = []
    header_indices = []
    for frame in encoded:
        header_indices.append(len(words))
        words.extend(frame.stream_words())
    return words, header_indices


# ----------------------------------------------------------------------------
# Reader: parser
# ----------------------------------------------------------------------------

class StreamHang(Exception):
    pass


class ParsedFrame:

    def __init__(self, width, height, parity):
        self.width = width
        self.height = height
        self.parity = parity
        self.markers = []


def parse_stream(words, decoder_count, markers=True):
    frames = []
    forwarded = {(plane, decoder): [] for plane in range(PLANES) for decoder in range(decoder_count)}
    errors = 0
    skipping = False
    filled = None
    index = 0
    if not words or words[0] >> 60 != FRAME_TAG:
        raise ValueError("stream does not start with a frame header")

    while index < len(words):
        word = words[index]
        tag = word >> 60

        # frame header
        if tag == FRAME_TAG:
            width = (word >> 16) & 0xFFFF
            height = word & 0xFFFF
            index += 1

            # close markers for the open frame, in region order
            if filled is not None and markers:
                number = len(frames) - 1
                for key in sorted(forwarded):
                    if key not in filled:
                        forwarded[key].append((CLOSE_MARKER, number))
                        frames[-1].markers.append(key)
            filled = None

            if frame_size_valid(width, height):
                frames.append(ParsedFrame(width, height, (word >> 56) & 1))
                filled = set()
                skipping = False
            else:
                errors |= ERR_HEADER
                skipping = True
            continue

        # words after an invalid frame header
        if skipping:
            index += 1
            continue

        # packet header
        if tag == PACKET_TAG:
            length = word & 0xF
            if length == 0 or length > PACKET_WORDS:
                errors |= ERR_LENGTH
                index += 1
                continue
            plane = (word >> 52) & 0x7
            decoder = (word >> 48) & 0x7
            parity = (word >> 56) & 1
            payload = words[index + 1:index + 1 + length]
            index += 1 + length
            if plane >= PLANES or decoder >= decoder_count:
                errors |= ERR_INDEX
            elif parity != frames[-1].parity:
                errors |= ERR_PARITY
            else:
                number = len(frames) - 1
                forwarded[(plane, decoder)].extend((payload_word, number) for payload_word in payload)
                if payload:
                    filled.add((plane, decoder))
            continue

        # anything else where a header is expected
        errors |= ERR_LENGTH
        index += 1

    return frames, forwarded, errors


# ----------------------------------------------------------------------------
# Reader: decoders and levels
# ----------------------------------------------------------------------------

class DecodedFrame:

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.levels = []
        self.planes = []


class StreamResult:

    def __init__(self):
        self.frames = []
        self.errors = 0
        self.starved_frames = []
        self.markers = []


def frame_tag(number):
    return number & 3


def decode_decoder(fifo, frames, plane, decoder, layouts, value_mask=codec.VALUE_MASK):
    # Applies the decoder word rules frame by frame to the words forwarded to one (plane, decoder),
    # each with the number of its frame. The rules see only the tag, the number mod 4.
    results = []
    starved = []
    head = 0
    for number, frame in enumerate(frames):
        order, sequences, sizes = layouts[(frame.width, frame.height)]
        tag = frame_tag(number)

        # surplus of the frame before
        while head < len(fifo) and frame_tag(fifo[head][1]) == frame_tag(number - 1):
            if fifo[head][1] != number - 1:
                raise StreamHang("plane %d decoder %d drops frame %d as surplus in frame %d" %
                                 (plane, decoder, fifo[head][1], number))
            head += 1

        stop = head
        while stop < len(fifo) and frame_tag(fifo[stop][1]) == tag:
            stop += 1
        bits = codec.bits_of_words(word for word, word_number in fifo[head:stop])
        decoded = codec.decode_substream(bits, order, sequences[decoder], sizes, value_mask)

        # a word of a later frame met early, or no word of this frame at all
        if decoded.starved:
            if stop == len(fifo):
                raise StreamHang("plane %d decoder %d waits in frame %d" % (plane, decoder, number))
            starved.append(number)
            head = stop
        else:
            head += -(-decoded.end // codec.WORD_BITS)
        results.append(decoded.values)
    return results, starved


def read_stream(words, decoder_count=4, commits=None, markers=True, value_mask=codec.VALUE_MASK):
    frames, forwarded, errors = parse_stream(words, decoder_count, markers)
    result = StreamResult()
    result.errors = errors
    result.markers = [(number, plane, decoder) for number, frame in enumerate(frames) for plane, decoder in frame.markers]
    commits = commits or {}

    layouts = {}
    for frame in frames:
        size = (frame.width, frame.height)
        if size not in layouts:
            width_units, height_units = schedule.frame_units(frame.width, frame.height)
            order = schedule.coefficient_order(width_units, height_units)
            sequences = schedule.decoder_positions(order, decoder_count)
            layouts[size] = (order, sequences, band_sizes(width_units, height_units))

    # coefficients per (plane, decoder), all frames
    owner = schedule.decoder_of_band(decoder_count)
    decoded = {}
    for plane in range(PLANES):
        for decoder in range(decoder_count):
            values, starved = decode_decoder(forwarded[(plane, decoder)], frames, plane, decoder, layouts, value_mask)
            decoded[(plane, decoder)] = values
            for number in starved:
                result.errors |= 1 << (STARVED_SHIFT + plane)
                result.starved_frames.append((number, plane, decoder))

    # dequantize and synthesize
    steps = default_steps()
    for number, frame in enumerate(frames):
        if number in commits:
            steps = commits[number]
        width_units, height_units = schedule.frame_units(frame.width, frame.height)
        output = DecodedFrame(frame.width, frame.height)
        for plane in range(PLANES):
            plane_levels = []
            bands = []
            for band in range(10):
                columns, rows = schedule.band_shape(band, width_units, height_units)
                levels = decoded[(plane, owner[band])][number][band]
                step = steps[plane][band]
                values = [codec.dequantize(level, step) for level in levels]
                plane_levels.append(levels)
                bands.append(rows_of_band(values, columns))
            output.levels.append(plane_levels)
            output.planes.append(transform.output_samples(transform.inverse(bands)))
        result.frames.append(output)
    return result


# ----------------------------------------------------------------------------
# Expected quads
# ----------------------------------------------------------------------------

def quad_range(frames, number):
    # First quad and number of quads of one frame in the output
    first = sum(frame.width * frame.height // 4 for frame in frames[:number])
    return first, frames[number].width * frames[number].height // 4


def quads(frames):
    lines = []
    for frame in frames:
        plane_width = frame.width // 2
        plane_height = frame.height // 2
        for row in range(plane_height):
            lanes = [frame.planes[plane][row] for plane in range(PLANES)]
            for column in range(plane_width):
                data = 0
                for plane in range(PLANES):
                    data |= lanes[plane][column] << (16 * plane)
                start = 1 if row == 0 and column == 0 else 0
                end = 1 if column == plane_width - 1 else 0
                lines.append(((start << 1) | end, data))
    return lines
