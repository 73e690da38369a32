# Reference model checks

import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import ftrk_model as model  # noqa: E402


class Frame:
    def __init__(self, mask, miss_limit, tag):
        self.mask = mask
        self.header_complete = True
        self.settings = model.Settings(dict(model.reset_config(), miss_limit=miss_limit))
        self.tag = tag


def image(width=16, height=16, value=50):
    return [bytearray([value]) * width for _ in range(height)]


def test_fast_score():
    # Sixteen dark pixels at 50 around 100 with t = 20 score 16 * 30
    pixels = image()
    pixels[8][8] = 100
    assert model.fast_score(pixels, 8, 8, 20) == 480

    # Nine dark pixels in an arc still make a corner, eight do not
    for dx, dy in model.CIRCLE[:7]:
        pixels[8 + dy][8 + dx] = 100
    assert model.fast_score(pixels, 8, 8, 20) == 9 * 30
    dx, dy = model.CIRCLE[7]
    pixels[8 + dy][8 + dx] = 100
    assert model.fast_score(pixels, 8, 8, 20) == 0


def test_nms_tie():
    scores = [[0] * 12 for _ in range(12)]
    scores[5][5] = scores[5][6] = 300
    scores[8][5] = scores[9][5] = 200
    found = model.non_maximum_suppression(scores, 12, 1, 10)
    assert found == [(5, 5, 300), (5, 8, 200)]


def test_descriptor_bit():
    # Pair 0 comes from the first four draws of the generator's sequence
    state, offsets = 20261220, []
    for _ in range(4):
        state = (1103515245 * state + 12345) % (1 << 31)
        offsets.append(((state >> 16) % 11) - 5)
    pairs = model.load_pairs()
    ax, ay, bx, by = pairs[0]
    assert (ax, ay, bx, by) == tuple(offsets)

    pixels = image(24, 24, 60)
    pixels[12 + ay][12 + ax] = 10
    assert model.descriptor(pixels, 12, 12, pairs) & 1 == 1
    pixels[12 + ay][12 + ax] = 60
    pixels[12 + by][12 + bx] = 10
    assert model.descriptor(pixels, 12, 12, pairs) & 1 == 0


def test_match_with_velocity():
    settings = model.Settings(model.reset_config())
    table = [None] * model.TRACKS
    table[3] = model.Track(100, 100, 0xF0F0)
    table[3].seen = False

    # Lane 1 is nearer in distance, so lane 0 gets the first free entry
    far = model.Corner(104, 98, 900, 0xF0F0 ^ 0x3F)
    near = model.Corner(106, 103, 800, 0xF0F0 ^ 0x7)
    records, refused = model.run_batch(table, [far, near], settings, tag=1)
    assert refused == 0
    assert records[0] == {"type": model.RECORD_NEW, "tag": 1, "track": 0, "x": 104, "y": 98, "score": 900}
    assert records[1] == {"type": model.RECORD_MATCH, "tag": 1, "track": 3, "x": 106, "y": 103,
                          "distance": 3, "vx": 6, "vy": 3, "age": 1}
    assert table[3].seen and table[3].descriptor == 0xF0F0 ^ 0x7


def test_eviction():
    table = [None] * model.TRACKS
    for index, (x, y) in enumerate([(40, 40), (200, 40), (40, 44)]):
        table[index] = model.Track(x, y, 0)
        table[index].seen = False
        table[index].misses = 3
    table[2].seen = True

    # Only tile (1, 1) changed: track 0 misses a fourth time, track 1 is elsewhere
    records = model.frame_end_sweep(table, Frame(mask=1 << 21, miss_limit=3, tag=2))
    assert records == [{"type": model.RECORD_EVICT, "tag": 2, "track": 0, "x": 40, "y": 40,
                        "misses": 4, "age": 0}]
    assert table[0] is None and table[1].misses == 3 and not table[2].seen


def test_record_packing():
    match = {"type": model.RECORD_MATCH, "tag": 1, "track": 5, "x": 100, "y": 50,
             "distance": 3, "vx": -2, "vy": 1, "age": 7}
    assert model.format_record(model.pack_record(match)) == "01051906403fe0107"

    frame = model.frame_record(2, corners=512, table_full=256, batches=64, refused=1, batch_cycles_max=276)
    assert model.format_record(model.pack_record(frame)) == "1e020000100100628"
    assert model.unpack_record(model.pack_record(match))["vx"] == -2


def test_packets_back_to_back():
    # A packet queued without a wait is applied ahead of the packet sent behind it
    first = [model.config_word("fast_threshold", 50), model.config_word("match_distance", 48, last=True)]
    second = [model.config_word("fast_threshold", 30, last=True)]
    played = model.play([0x6000, 0x2000, 0xF000], first + second)
    assert played.config["fast_threshold"] == 30
    assert played.config["match_distance"] == 48

    # A queued packet must be followed by a send
    try:
        model.play([0x6000, 0xF000], first)
    except ValueError:
        pass
    else:
        raise AssertionError("a queued packet with no send after it was accepted")


def test_record_hold():
    # A hold of the track port stops the back end for its length and changes no record
    held = model.play([0x7010, 0xF000], [])
    start = model.POWER_UP_CYCLES
    assert held.stops == [(start, start + 16 * model.HOLD_UNIT)]
    assert held.record_stream() == model.play([0xF000], []).record_stream()
