# ----------------------------------------------------------------------------
# selftest.py  Checks of the reference model and the cases
# ----------------------------------------------------------------------------

import os
import random
import sys
import time

import codec
import images
import make_cases
import schedule
import stream
import transform

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_ROOT = os.path.join(ROOT, "tests", "cases")
CASES = ("small", "frames", "change", "phases", "stalls", "errors", "truncation", "recovery", "markers", "overrun",
         "overflow", "commit", "consecutive", "passed", "pause", "sizes", "workload")


class Tally:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print("PASS %s" % name)
        else:
            self.failed += 1
            print("FAIL %s %s" % (name, detail))


def frame_input(kind, width, height, seed, steps=None):
    planes = stream.planes_of_bayer(images.make_image(kind, width, height, seed))
    return planes, steps or stream.default_steps()


def quantized_bands(planes, steps):
    levels = []
    for plane, samples in enumerate(planes):
        bands = transform.forward(samples)
        levels.append([[codec.quantize(value, steps[plane][band]) for row in bands[band] for value in row]
                       for band in range(10)])
    return levels


def round_trip(inputs, decoder_count=4):
    encoded = stream.encode_stream(inputs, decoder_count)
    words, header_indices = stream.stream_words(encoded)
    result = stream.read_stream(words, decoder_count)
    return encoded, words, result


def exact(result, inputs):
    if len(result.frames) != len(inputs):
        return False
    return all(frame.planes == planes for frame, (planes, steps) in zip(result.frames, inputs))


# ----------------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------------

def literal_synthesis(low, high):
    count = len(low)
    samples = [0] * (2 * count)
    for n in range(count):
        previous = high[n - 1] if n > 0 else high[0]
        samples[2 * n] = transform.wrap16(low[n] - (previous + high[n] + 2) // 4)
    for n in range(count):
        following = samples[2 * n + 2] if n + 1 < count else samples[2 * count - 2]
        samples[2 * n + 1] = transform.wrap16(high[n] + (samples[2 * n] + following) // 2)
    return samples


def transpose(rows):
    return [list(column) for column in zip(*rows)]


def literal_inverse(bands, horizontal_first=True):
    low_low = bands[0]
    for level in (3, 2, 1):
        high_low, low_high, high_high = (bands[transform.band_of_level(level, orientation)] for orientation in range(3))
        if horizontal_first:
            low = [literal_synthesis(a, b) for a, b in zip(low_low, high_low)]
            high = [literal_synthesis(a, b) for a, b in zip(low_high, high_high)]
            low_low = transpose([literal_synthesis(a, b) for a, b in zip(transpose(low), transpose(high))])
        else:
            low = transpose([literal_synthesis(a, b) for a, b in zip(transpose(low_low), transpose(low_high))])
            high = transpose([literal_synthesis(a, b) for a, b in zip(transpose(high_low), transpose(high_high))])
            low_low = [literal_synthesis(a, b) for a, b in zip(low, high)]
    return low_low


def test_transform(tally):
    generator = random.Random(3)

    # one dimension
    trips = True
    literal = True
    for trial in range(400):
        count = 1 + trial % 9
        samples = [int(generator.random() * 8192) - 2048 for index in range(2 * count)]
        low, high = transform.analysis_1d(samples)
        trips = trips and transform.synthesis_1d(low, high) == samples
        low = [int(generator.random() * 65536) - 32768 for index in range(count)]
        high = [int(generator.random() * 65536) - 32768 for index in range(count)]
        literal = literal and transform.synthesis_1d(low, high) == literal_synthesis(low, high)
    tally.check("transform 1-D round trip, N = 1..9", trips)
    tally.check("transform 1-D synthesis equals the written formulas, 16-bit wrap", literal)

    # two dimensions, every kind
    for width, height in ((16, 16), (64, 32), (128, 48), (4096, 64)):
        failed = []
        for kind in images.KINDS:
            plane = stream.planes_of_bayer(images.make_image(kind, width, height, 5))[1]
            if transform.inverse(transform.forward(plane)) != plane:
                failed.append(kind)
        tally.check("transform 2-D lossless %dx%d, all kinds" % (width, height), not failed, failed)

    # coefficient range
    widest = 0
    for kind in ("checker", "noise", "edges"):
        plane = stream.planes_of_bayer(images.make_image(kind, 256, 128, 9))[0]
        for band in transform.forward(plane):
            widest = max(widest, max(abs(value) for row in band for value in row))
    tally.check("transform coefficients fit 16 bits (largest %d)" % widest, widest < 32768)

    # three levels against the written order, and a check that the order matters
    same = True
    swapped_differs = True
    for trial in range(20):
        width_units = 1 + trial % 3
        height_units = 1 + trial % 2
        bands = []
        for band in range(10):
            columns, rows = schedule.band_shape(band, width_units, height_units)
            bands.append([[int(generator.random() * 4000) - 2000 for column in range(columns)] for row in range(rows)])
        literal = literal_inverse(bands)
        same = same and transform.inverse(bands) == literal
        swapped_differs = swapped_differs and literal_inverse(bands, horizontal_first=False) != literal
    tally.check("transform 3 levels equal the written horizontal-then-vertical synthesis", same)
    tally.check("bad input: vertical-then-horizontal synthesis is told apart", swapped_differs)

    # stored values wrap
    bands = [[[32767 if (row + column) & 1 else -32768 for column in range(8 >> level)] for row in range(8 >> level)]
             for level in (3, 3, 3, 3, 2, 2, 2, 1, 1, 1)]
    output = transform.inverse(bands)
    inside = all(-32768 <= value <= 32767 for row in output for value in row)
    tally.check("transform inverse keeps 16-bit values on extreme bands", inside)


def test_full_frame(tally):
    for kind in ("flat", "smooth", "noise"):
        started = time.time()
        plane = stream.planes_of_bayer(images.make_image(kind, 4096, 2160, 21))[0]
        bands = transform.forward(plane)
        width_units, height_units = schedule.frame_units(4096, 2160)
        order = schedule.coefficient_order(width_units, height_units)
        sequences = schedule.decoder_positions(order, 4)
        values = [[value for row in band for value in row] for band in bands]
        runs_after = [codec.zero_runs(band) for band in values]
        sizes = stream.band_sizes(width_units, height_units)
        decoded = [None] * 10
        capped = 0
        bits = 0
        for decoder in range(4):
            substream = codec.encode_substream(order, sequences[decoder], values, runs_after)
            capped += substream.capped_runs
            bits += len(substream.words) * codec.WORD_BITS
            result = codec.decode_substream(codec.bits_of_words(substream.words), order, sequences[decoder], sizes)
            for band in schedule.DECODER_BANDS[4][decoder]:
                decoded[band] = stream.rows_of_band(result.values[band], sizes[band] // len(bands[band]))
        same = transform.inverse(decoded) == plane
        detail = "%.2f bits/sample, %d capped runs, %.0f s" % (bits / (2048 * 1080), capped, time.time() - started)
        tally.check("4096x2160 plane 0 lossless, %s (%s)" % (kind, detail), same)
        if kind == "flat":
            tally.check("runs capped at 65535 on a flat 4096x2160 plane", capped > 0)


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

def test_schedule(tally):
    counts_ok = True
    rows_ok = True
    for width, height in ((16, 16), (32, 48), (64, 64), (4096, 64), (4096, 2160), (1024, 272)):
        width_units, height_units = schedule.frame_units(width, height)
        slots = schedule.input_slots(height_units)
        order = schedule.coefficient_order(width_units, height_units)
        positions = schedule.band_positions(order)
        for band in range(10):
            columns, rows = schedule.band_shape(band, width_units, height_units)
            counts_ok = counts_ok and len(positions[band]) == columns * rows
        for level, rows in ((1, 4 * height_units), (2, 2 * height_units), (3, height_units)):
            taken = sum(1 for name, levels in slots if level in levels)
            rows_ok = rows_ok and taken == rows
        rows_ok = rows_ok and len(slots) == 4 * height_units + 2
    tally.check("schedule: each band appears once per coefficient", counts_ok)
    tally.check("schedule: input slots per level equal band rows", rows_ok)

    # the written slot rules for a 64-row plane
    slots = dict(schedule.input_slots(8))
    expected = {"LI1": (3,), "LI2": (2,), "A(0)": (1,), "A(1)": (3, 2, 1), "A(3)": (2, 1), "A(5)": (3, 2, 1),
                "A(25)": (3, 2, 1), "A(29)": (2, 1), "A(30)": (1,), "A(31)": (1,)}
    tally.check("schedule: slot levels of a 64-row plane", all(slots[name] == levels for name, levels in expected.items()))

    # order inside slots LI1, LI2, A(0) and A(1) of a 16x32 frame
    order = list(schedule.coefficient_order(1, 2))
    expected = [0, 1, 2, 3] + [4, 5, 6] * 2 + [7, 8, 9] * 4 + [0, 1, 2, 3] + [4, 5, 6] * 2 + [7, 8, 9] * 4
    tally.check("schedule: band order of the first four slots of a 16x32 frame", order[:44] == expected, order[:44])

    # decoder band sets
    partition = all(sorted(band for bands in schedule.DECODER_BANDS[count] for band in bands) == list(range(10))
                     for count in (3, 4, 5, 6))
    tally.check("schedule: decoder band sets cover bands 0..9 once for N_DEC 3..6", partition)


# ----------------------------------------------------------------------------
# Codec
# ----------------------------------------------------------------------------

def test_codec(tally):
    identity = all(codec.dequantize(codec.quantize(value, 16), 16) == value for value in range(-32768, 32768, 7))
    tally.check("quantizer: step 16 is lossless", identity)

    samples = [(codec.dequantize(-1, 24), -1), (codec.dequantize(1, 24), 2), (codec.dequantize(-3, 27), -5),
               (codec.dequantize(3, 27), 5), (codec.dequantize(32767, 0xFFFF), 32767),
               (codec.dequantize(-32768, 0xFFFF), -32768), (codec.quantize(-100, 40), -40), (codec.quantize(100, 40), 40)]
    tally.check("quantizer: rounding and saturation examples", all(got == want for got, want in samples), samples)

    symbols = True
    lengths = True
    generator = random.Random(4)
    values = list(range(0, 1100)) + [int(generator.random() * 65536) for index in range(3000)] + [65535]
    for k in range(codec.K_MAX + 1):
        for value in values:
            bits = codec.symbol_bits(value, k)
            symbol = codec.read_symbol(bits, 0, k)
            symbols = symbols and symbol is not None and symbol[0] == value and symbol[1] == len(bits)
            escaped = value >> k >= codec.ESCAPE_ZEROS
            lengths = lengths and len(bits) == (41 if escaped else (value >> k) + 1 + k)
    tally.check("codec: every symbol reads back, k = 0..14", symbols)
    tally.check("codec: symbol lengths, escape 41 bits", lengths)

    partial = codec.read_symbol(codec.symbol_bits(700, 2)[:-1], 0, 2)
    tally.check("codec: a symbol short of one bit is not decoded", partial is None)

    adapt = [codec.next_k(0, 0), codec.next_k(2, 8), codec.next_k(14, 65535), codec.next_k(3, 3), codec.next_k(3, 4)]
    tally.check("codec: context update examples", adapt == [0, 3, 14, 2, 3], adapt)


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

def brute_key(substream, word):
    # first code, in decoder order, holding a bit of the word
    first_bit = word * codec.WORD_BITS
    ends = substream.starts[1:] + [substream.bit_length]
    for start, end, position in zip(substream.starts, ends, substream.positions):
        if end > first_bit and start < first_bit + codec.WORD_BITS:
            return position
    return None


def test_stream(tally, bits_report):
    runs = 0
    escapes = 0

    # lossless round trips
    for width, height in ((16, 16), (64, 32), (128, 48), (256, 128)):
        failed = []
        for kind in images.KINDS:
            inputs = [frame_input(kind, width, height, 13)]
            encoded, words, result = round_trip(inputs)
            if not exact(result, inputs) or result.errors:
                failed.append(kind)
            for plane_substreams in encoded[0].substreams:
                for substream in plane_substreams:
                    runs += substream.runs
                    escapes += substream.escapes
            if width == 256:
                bits_report.append((kind, 64 * len(words) / (width * height)))
        tally.check("stream lossless %dx%d, all kinds" % (width, height), not failed, failed)
    tally.check("stream RUN and escape symbols seen (%d runs, %d escapes)" % (runs, escapes), runs > 0 and escapes > 0)

    # decoder counts 3..6
    inputs = [frame_input("mixed", 64, 48, 17), frame_input("smooth", 64, 48, 18)]
    for count in (3, 4, 5, 6):
        encoded, words, result = round_trip(inputs, count)
        tally.check("stream lossless with N_DEC = %d" % count, exact(result, inputs) and not result.errors)

    # decoded levels against the encoder's input, lossy steps
    steps = [[(16, 24, 40, 64, 27, 17, 100)[(band + plane) % 7] for band in range(10)] for plane in range(4)]
    inputs = [frame_input("mixed", 128, 64, 19, steps), frame_input("edges", 64, 32, 20, steps)]
    encoded = stream.encode_stream(inputs, 4)
    words, header_indices = stream.stream_words(encoded)
    result = stream.read_stream(words, 4, commits={0: steps})
    same_levels = all(result.frames[number].levels == quantized_bands(planes, steps)
                      for number, (planes, frame_steps) in enumerate(inputs))
    tally.check("decoder levels equal encoder levels, lossy steps", same_levels)
    expected_planes = []
    for planes, frame_steps in inputs:
        output = []
        for plane, levels in enumerate(quantized_bands(planes, steps)):
            width_units, height_units = schedule.frame_units(2 * len(planes[0][0]), 2 * len(planes[0]))
            bands = [stream.rows_of_band([codec.dequantize(level, steps[plane][band]) for level in levels[band]],
                                         schedule.band_shape(band, width_units, height_units)[0])
                     for band in range(10)]
            output.append(transform.output_samples(transform.inverse(bands)))
        expected_planes.append(output)
    tally.check("lossy output equals the inverse of the dequantized levels",
                [frame.planes for frame in result.frames] == expected_planes)

    # order properties
    inputs = [frame_input("mixed", 128, 64, 23), frame_input("noise", 64, 32, 24), frame_input("smooth", 256, 48, 25)]
    encoded, words, result = round_trip(inputs)
    decoder_order = True
    keys_sorted = True
    keys_brute = True
    lengths = True
    coverage = True
    parities = True
    for number, frame in enumerate(encoded):
        parities = parities and frame.parity == number & 1 and all(packet.parity == number & 1 for packet in frame.packets)
        for plane_substreams in frame.substreams:
            for decoder, substream in enumerate(plane_substreams):
                decoder_order = decoder_order and substream.positions == sorted(set(substream.positions))
                coverage = coverage and len(substream.words) >= 1
                for word in range(0, len(substream.words), stream.PACKET_WORDS):
                    key = brute_key(substream, word)
                    match = [packet for packet in frame.packets
                             if packet.plane == frame.substreams.index(plane_substreams)
                             and packet.decoder == decoder and packet.sequence == word // stream.PACKET_WORDS]
                    keys_brute = keys_brute and len(match) == 1 and match[0].key == frame.base + key
        sort_keys = [(packet.key, packet.plane, packet.decoder) for packet in frame.packets]
        keys_sorted = keys_sorted and sort_keys == sorted(sort_keys) and len(set(sort_keys)) == len(sort_keys)
        lengths = lengths and all(1 <= len(packet.words) <= stream.PACKET_WORDS for packet in frame.packets)
    tally.check("order: each decoder's codes in schedule order", decoder_order)
    tally.check("order: packets sorted by key, plane, decoder", keys_sorted)
    tally.check("order: packet keys equal a search over code bit ranges", keys_brute)
    tally.check("order: packets of 1..8 words, every substream at least one word", lengths and coverage)
    tally.check("order: frame and packet parity alternate from 0", parities)
    tally.check("order: a conformant stream gets no close marker", result.markers == [])

    # header fields
    header = words[0]
    tally.check("stream: first frame header fields", header == 0xA000000000800040, "%016x" % header)


# ----------------------------------------------------------------------------
# Damaged streams
# ----------------------------------------------------------------------------

def damaged_inputs():
    return [frame_input("mixed", 64, 32, 31), frame_input("noise", 64, 32, 32), frame_input("mixed", 64, 32, 33)]


def remove_packets(frame, plane, decoder):
    frame.packets = [packet for packet in frame.packets if (packet.plane, packet.decoder) != (plane, decoder)]


def read_words(encoded):
    # None for a stream on which a decoder waits for good
    words, header_indices = stream.stream_words(encoded)
    try:
        return stream.read_stream(words, 4)
    except stream.StreamHang:
        return None


def frames_exact(result, inputs, numbers):
    if result is None or len(result.frames) != len(inputs):
        return False
    return all(result.frames[number].planes == inputs[number][0] for number in numbers)


def test_damaged(tally):
    inputs = damaged_inputs()

    # truncated frame
    encoded = stream.encode_stream(inputs, 4)
    victims = [packet for packet in encoded[1].packets if packet.plane == 2 and packet.decoder == 3]
    encoded[1].packets.remove(victims[-1])
    words, header_indices = stream.stream_words(encoded)
    result = stream.read_stream(words, 4)
    tally.check("truncated frame: starved bit of plane 2 only", result.errors == 1 << (stream.STARVED_SHIFT + 2),
                "%x" % result.errors)
    tally.check("truncated frame: neighbour frames exact",
                result.frames[0].planes == inputs[0][0] and result.frames[2].planes == inputs[2][0])
    levels = quantized_bands(inputs[1][0], inputs[1][1])
    others = all(result.frames[1].levels[plane] == levels[plane] for plane in (0, 1, 3))
    got = result.frames[1].levels[2]
    bands = schedule.DECODER_BANDS[4][3]
    other_bands = all(got[band] == levels[2][band] for band in range(10) if band not in bands)
    order = schedule.coefficient_order(4, 2)
    positions = schedule.band_positions(order)
    sequence = sorted((positions[band][index], band, index) for band in bands for index in range(len(positions[band])))
    values = [(got[band][index], levels[2][band][index]) for position, band, index in sequence]
    split = next((index for index, (value, want) in enumerate(values) if value != want), len(values))
    prefix_then_zero = split < len(values) and all(value == 0 for value, want in values[split:])
    tally.check("truncated frame: other decoders exact, the damaged one exact then zero",
                others and other_bands and prefix_then_zero)

    # index, parity, length and stray words
    mutations = {
        "plane index 5": (lambda frame, packet: stream.packet_header(frame.parity, 5, 1, len(packet.words)), stream.ERR_INDEX),
        "decoder index 4": (lambda frame, packet: stream.packet_header(frame.parity, 0, 4, len(packet.words)), stream.ERR_INDEX),
        "wrong parity": (lambda frame, packet: stream.packet_header(1 - frame.parity, packet.plane, packet.decoder,
                                                                    len(packet.words)), stream.ERR_PARITY),
    }
    for name, (make_header, error) in mutations.items():
        encoded = stream.encode_stream(inputs, 4)
        frame = encoded[1]
        packet = frame.packets[len(frame.packets) // 2]
        words, header_indices = stream.stream_words(encoded)
        insert = header_indices[2]
        words[insert:insert] = [make_header(frame, packet)] + packet.words
        result = stream.read_stream(words, 4)
        tally.check("packet %s: payload dropped, flag %x" % (name, error), exact(result, inputs) and result.errors == error,
                    "%x" % result.errors)

    encoded = stream.encode_stream(inputs, 4)
    words, header_indices = stream.stream_words(encoded)
    insert = header_indices[1]
    words[insert:insert] = [stream.packet_header(0, 0, 0, 0), 0x1234, stream.packet_header(0, 0, 0, 9)] + [0x7 << 60] * 9
    result = stream.read_stream(words, 4)
    tally.check("length 0, length 9 and stray words: ERR_LENGTH, frames exact",
                exact(result, inputs) and result.errors == stream.ERR_LENGTH, "%x" % result.errors)

    # invalid frame header skips its frame
    encoded = stream.encode_stream(inputs + [frame_input("ramp", 64, 32, 34)], 4)
    encoded[1].width = 40
    words, header_indices = stream.stream_words(encoded)
    result = stream.read_stream(words, 4)
    kept = [inputs[0][0], inputs[2][0]]
    tally.check("invalid frame header: ERR_HEADER, its frame skipped, next frame exact",
                result.errors == stream.ERR_HEADER and [frame.planes for frame in result.frames[:2]] == kept
                and len(result.frames) == 3, "%x" % result.errors)

    # surplus words of the old parity
    encoded = stream.encode_stream(inputs, 4)
    surplus = stream.Packet(encoded[0].packets[-1].key, 1, 2, 9, [0xFFFFFFFFFFFFFFFF] * 3)
    surplus.parity = encoded[0].parity
    encoded[0].packets.append(surplus)
    words, header_indices = stream.stream_words(encoded)
    result = stream.read_stream(words, 4)
    tally.check("surplus words of the frame before dropped at frame start", exact(result, inputs) and result.errors == 0)

    # frames without words for one decoder
    inputs = damaged_inputs() + [frame_input("edges", 64, 32, 35), frame_input("smooth", 64, 32, 36),
                                 frame_input("noise", 64, 32, 37)]
    encoded = stream.encode_stream(inputs, 4)
    remove_packets(encoded[1], 2, 3)
    result = read_words(encoded)
    levels = quantized_bands(inputs[1][0], inputs[1][1])
    empty_bands = schedule.DECODER_BANDS[4][3]
    flagged = False
    if result is not None:
        got = result.frames[1].levels
        zeroed = all(got[2][band] == [0] * len(levels[2][band]) for band in empty_bands)
        others = all(got[plane] == levels[plane] for plane in (0, 1, 3)) and \
            all(got[2][band] == levels[2][band] for band in range(10) if band not in empty_bands)
        flagged = result.errors == 1 << (stream.STARVED_SHIFT + 2) and zeroed and others
    tally.check("frame without words for a decoder: starved bit of plane 2 only, that decoder's bands zero", flagged)
    tally.check("frame without words for a decoder: every other frame exact",
                frames_exact(result, inputs, [0, 2, 3, 4, 5]))

    encoded = stream.encode_stream(inputs, 4)
    remove_packets(encoded[1], 1, 2)
    remove_packets(encoded[2], 1, 2)
    result = read_words(encoded)
    tally.check("two frames in a row without words for a decoder: the frames after them exact",
                frames_exact(result, inputs, [0, 3, 4, 5]) and result.starved_frames == [(1, 1, 2), (2, 1, 2)])

    encoded = stream.encode_stream(inputs, 4)
    victims = [packet for packet in encoded[1].packets if packet.plane == 0 and packet.decoder == 1]
    encoded[1].packets.remove(victims[-1])
    remove_packets(encoded[2], 0, 1)
    remove_packets(encoded[3], 0, 1)
    result = read_words(encoded)
    tally.check("truncated frame, then two frames without words for that decoder: the frames after them exact",
                frames_exact(result, inputs, [0, 4, 5]) and
                result.starved_frames == [(1, 0, 1), (2, 0, 1), (3, 0, 1)])

    encoded = stream.encode_stream(inputs, 4)
    for number in (1, 2, 3):
        remove_packets(encoded[number], 3, 1)
    result = read_words(encoded)
    zeroed = result is not None
    for number in (1, 2, 3):
        levels = quantized_bands(inputs[number][0], inputs[number][1])
        zeroed = zeroed and all(result.frames[number].levels[3][band] == [0] * len(levels[3][band])
                                for band in schedule.DECODER_BANDS[4][1])
        zeroed = zeroed and all(result.frames[number].levels[plane] == levels[plane] for plane in range(3))
    tally.check("three frames in a row without words for a decoder: recovered by close markers, the frames after them exact",
                frames_exact(result, inputs, [0, 4, 5]) and
                result.starved_frames == [(1, 3, 1), (2, 3, 1), (3, 3, 1)] and
                result.markers == [(1, 3, 1), (2, 3, 1), (3, 3, 1)])
    tally.check("three frames in a row without words for a decoder: its bands zero, every other band exact", zeroed)
    words, header_indices = stream.stream_words(encoded)
    try:
        stream.read_stream(words, 4, markers=False)
        hung = False
    except stream.StreamHang:
        hung = True
    tally.check("bad input: without close markers the three frames stop the decoder", hung)

    encoded = stream.encode_stream(inputs[:3], 4)
    remove_packets(encoded[2], 3, 0)
    tally.check("last frame without words for a decoder: decoder waits", read_words(encoded) is None)

    # close markers: where and how many
    inputs = damaged_inputs() + [frame_input("edges", 64, 32, 35)]
    encoded = stream.encode_stream(inputs, 4)
    remove_packets(encoded[1], 2, 3)
    remove_packets(encoded[1], 0, 1)
    remove_packets(encoded[3], 1, 0)
    words, header_indices = stream.stream_words(encoded)
    frames, forwarded, errors = stream.parse_stream(words, 4)
    placed = [frame.markers for frame in frames] == [[], [(0, 1), (2, 3)], [], []]
    queued = all(sum(1 for word, number in forwarded[key] if word == stream.CLOSE_MARKER and number == 1) == 1
                 for key in ((0, 1), (2, 3)))
    last = forwarded[(0, 1)].index((stream.CLOSE_MARKER, 1))
    queued = queued and all(number == 2 for word, number in forwarded[(0, 1)][last + 1:last + 2])
    tally.check("close markers: one zero word for each empty region of the open frame, in region order", placed and queued)
    tally.check("close markers: none for the last frame, whose decoder then waits", read_words(encoded) is None)

    inputs = damaged_inputs() + [frame_input("edges", 64, 32, 35), frame_input("ramp", 64, 32, 38)]
    encoded = stream.encode_stream(inputs, 4)
    for packet in encoded[1].packets:
        if (packet.plane, packet.decoder) == (1, 2):
            packet.parity = 1 - packet.parity
    remove_packets(encoded[2], 3, 3)
    encoded[3].width = 40
    words, header_indices = stream.stream_words(encoded)
    result = stream.read_stream(words, 4)
    tally.check("close markers: dropped packets leave the region empty, an invalid header closes the frame",
                result.markers == [(1, 1, 2), (2, 3, 3)] and
                result.starved_frames == [(1, 1, 2), (2, 3, 3)] and
                result.errors == stream.ERR_PARITY | stream.ERR_HEADER | 1 << (stream.STARVED_SHIFT + 1) |
                1 << (stream.STARVED_SHIFT + 3) and len(result.frames) == 4 and
                result.frames[0].planes == inputs[0][0] and result.frames[3].planes == inputs[4][0])

    encoded = stream.encode_stream(inputs, 4)
    encoded[1].width = 40
    remove_packets(encoded[2], 0, 0)
    words, header_indices = stream.stream_words(encoded)
    frames, forwarded, errors = stream.parse_stream(words, 4)
    tally.check("close markers: none at the valid header after an invalid one",
                [frame.markers for frame in frames] == [[], [(0, 0)], [], []])

    # a truncated frame, then a frame of the same parity after an invalid header
    inputs = damaged_inputs()
    encoded = stream.encode_stream(inputs, 4)
    victims = [packet for packet in encoded[0].packets if packet.plane == 1 and packet.decoder == 2]
    encoded[0].packets.remove(victims[-1])
    encoded[1].width = 40
    result = read_words(encoded)
    tally.check("truncated frame, invalid header, frame of the same parity: that frame exact",
                result is not None and len(result.frames) == 2 and result.frames[1].planes == inputs[2][0] and
                result.errors == stream.ERR_HEADER | 1 << (stream.STARVED_SHIFT + 1))


# ----------------------------------------------------------------------------
# Case files and the bad-input checks
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("// Generated by model/make_cases.py"):
        raise ValueError("%s has no generator line" % path)
    return [int(line, 16) for line in lines[1:]]


def case_matches(name, words=None):
    directory = os.path.join(CASE_ROOT, name)
    if words is None:
        words = read_hex(os.path.join(directory, "stream.hex"))
    quads = read_hex(os.path.join(directory, "quads.hex"))
    params = read_hex(os.path.join(directory, "params.hex"))
    commits = {}
    if name in ("change", "commit"):
        values = read_hex(os.path.join(directory, "steps.hex"))
        commits[1] = [values[10 * plane:10 * plane + 10] for plane in range(4)]
    try:
        result = stream.read_stream(words, make_cases.DECODERS, commits)
    except stream.StreamHang:
        return False
    expected = [(flags << 64) | data for flags, data in stream.quads(result.frames)]
    same = expected == quads and params[0] == len(words) and params[1] == len(quads)
    if name == "errors":
        same = same and params[5] == result.errors & 0xF and params[6] == result.errors >> 4
    if name in ("truncation", "recovery", "commit"):
        same = same and tuple(params[8:10]) == stream.quad_range(result.frames, make_cases.TRUNCATED_FRAME)
    if name in ("overrun", "overflow"):
        same = same and params[5] == result.errors and params[7] == len(result.frames) + 1
        same = same and words[params[6]] >> 60 == stream.FRAME_TAG
    if name == "overflow":
        wide = stream.read_stream(words, make_cases.DECODERS, value_mask=-1)
        same = same and stream.quads(wide.frames) != stream.quads(result.frames)
    if name in ("consecutive", "passed"):
        first = stream.quad_range(result.frames, 1)[0]
        same = same and params[8] == first and params[8] + params[9] == stream.quad_range(result.frames, 3)[0]
    if name == "markers":
        same = same and params[5] == result.errors and params[6] == len(result.markers) > 0
    return same and params[2] == len(result.frames)


def test_cases(tally):
    for name in CASES:
        try:
            same = case_matches(name)
        except (OSError, ValueError) as problem:
            same = False
            print("     %s" % problem)
        tally.check("case %s: files agree with the model" % name, same)

    # one flipped payload bit must be caught
    words = read_hex(os.path.join(CASE_ROOT, "small", "stream.hex"))
    words[2] ^= 1 << 63
    tally.check("bad input: small with one flipped stream bit is rejected", not case_matches("small", words))

    inputs = [frame_input("smooth", 64, 32, 41)]
    encoded = stream.encode_stream(inputs, 4)
    words, header_indices = stream.stream_words(encoded)
    words[2] ^= 1 << 63
    try:
        caught = not exact(stream.read_stream(words, 4), inputs)
    except stream.StreamHang:
        caught = True
    tally.check("bad input: round trip with one flipped stream bit differs", caught)


def main():
    tally = Tally()
    bits_report = []
    started = time.time()
    test_transform(tally)
    test_schedule(tally)
    test_codec(tally)
    test_stream(tally, bits_report)
    test_damaged(tally)
    test_cases(tally)
    test_full_frame(tally)

    print("")
    print("bits per sample on the stream, 256x128, step 16:")
    for kind, bits in bits_report:
        print("  %-8s %6.2f" % (kind, bits))
    print("%.0f s" % (time.time() - started))
    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
