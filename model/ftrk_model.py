#!/usr/bin/env python3
# Cornflower-FTRK reference model

import argparse
import math
import pathlib
import re
import sys
from collections import deque


# Take the lane count from the design package so that both agree
def package_lanes():
    package = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "ftrk_pkg.sv"
    found = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)\s*;", package.read_text())
    if not found:
        raise SystemExit(f"ftrk_model: no LANES parameter in {package}")
    return int(found.group(1))


LANES = package_lanes()
TRACKS = 256
QUEUE_ENTRIES = 64
QUEUE_FREE_FOR_CANDIDATE = 3
HEADER_BEATS = 38
MASK_BITS = 300
TILE_COLUMNS = 20
NO_DISTANCE = 511

RECORD_MATCH = 0
RECORD_NEW = 1
RECORD_EVICT = 2
RECORD_FRAME = 3

RESET_CORE = 1
RESET_FABRIC = 2

# Register map: address, name, value mask, reset value
REGISTERS = {
    0x00: ("width", 0x3FF, 640),
    0x01: ("height", 0x1FF, 480),
    0x02: ("fast_threshold", 0xFF, 20),
    0x03: ("match_distance", 0x1FF, 64),
    0x04: ("match_margin", 0xFF, 8),
    0x05: ("window_radius", 0x3F, 16),
    0x06: ("miss_limit", 0xF, 3),
}
ADDRESSES = {name: address for address, (name, _, _) in REGISTERS.items()}

CIRCLE = [
    (0, -3), (1, -3), (2, -2), (3, -1), (3, 0), (3, 1), (2, 2), (1, 3),
    (0, 3), (-1, 3), (-2, 2), (-3, 1), (-3, 0), (-3, -1), (-2, -2), (-1, -3),
]

# Back-end timing used only for queue drops and frame acceptance. These are
# upper bounds on the design, so a case that shows no drop and no refusal
# with them has neither on the chip.
POWER_UP_CYCLES = 300
CORE_RESET_CLEAR_CYCLES = 256 + 8
CORNER_LATENCY = 12
# A load fetches one candidate at a time, 4 core cycles after its request or
# 5 behind a queue write, and a batch holds the table for BATCH_HOLD cycles
# and ends with one idle cycle: 299 cycles a batch at 6 lanes, 305 at most.
BATCH_PERIOD = 5 * LANES + 1 + 256 + 10 + 2 + LANES
BATCH_LOAD = 5 * LANES + 1
BATCH_HOLD = 256 + 10 + 2 + LANES
SWEEP_CYCLES = 256 + 30
SWEEP_WRITE_CYCLES = 1
EVICT_RECORD_CYCLES = 2
FRAME_RECORD_CYCLES = 4
FABRIC_TO_CORE = 133.0 / 100.0
CONFIG_SYNC_CYCLES = 24
CONFIG_SETTLE_CYCLES = 64
DRAIN_SETTLE_CYCLES = 100
ACCEPT_MARGIN = 500
QUEUE_MARGIN = 56

# Core cycles in one step of a track-port hold (stimulus word 7NNN)
HOLD_UNIT = 16


def load_pairs(path=None):
    path = pathlib.Path(path) if path else pathlib.Path(__file__).resolve().parent / "pairs.txt"
    pairs = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            pairs.append(tuple(int(value) for value in line.split()))
    if len(pairs) != 256:
        raise ValueError(f"{path}: expected 256 pairs, found {len(pairs)}")
    return pairs


# Configuration

def reset_config():
    return {name: reset for name, _, reset in REGISTERS.values()}


def packet_writes(words):
    writes = {}
    for word in words:
        address = (word >> 24) & 0xFF
        if address in REGISTERS:
            name, mask, _ = REGISTERS[address]
            writes[name] = word & 0xFFFFFF & mask
    return writes


def config_word(name, value, last=False):
    return (int(last) << 32) | (ADDRESSES[name] << 24) | (value & 0xFFFFFF)


class Settings:
    def __init__(self, config):
        self.width = min(max(config["width"] & ~7, 16), 640)
        self.height = max(config["height"], 12)
        self.threshold = config["fast_threshold"]
        self.match_distance = config["match_distance"]
        self.match_margin = config["match_margin"]
        self.window_radius = config["window_radius"]
        self.miss_limit = config["miss_limit"]


def tile_changed(mask, x, y):
    bit = (y >> 5) * TILE_COLUMNS + (x >> 5)
    return bit < MASK_BITS and (mask >> bit) & 1 == 1


# FAST-9 score

def _build_arc_table():
    table = bytearray(1 << 16)
    for bits in range(1 << 16):
        if bin(bits).count("1") < 9:
            continue
        doubled = bits | (bits << 16)
        run = doubled
        for shift in range(1, 9):
            run &= doubled >> shift
        table[bits] = 1 if run & 0xFFFF else 0
    return table


ARC9 = _build_arc_table()


def fast_score(image, x, y, threshold):
    centre = image[y][x]
    high = centre + threshold
    low = centre - threshold

    # Reject early when fewer than two compass pixels agree
    compass = (image[y - 3][x], image[y][x + 3], image[y + 3][x], image[y][x - 3])
    if sum(value > high for value in compass) < 2 and sum(value < low for value in compass) < 2:
        return 0

    bright = dark = 0
    bright_sum = dark_sum = 0
    for index, (dx, dy) in enumerate(CIRCLE):
        value = image[y + dy][x + dx]
        if value > high:
            bright |= 1 << index
            bright_sum += value - high
        elif value < low:
            dark |= 1 << index
            dark_sum += low - value
    if ARC9[bright] or ARC9[dark]:
        return max(bright_sum, dark_sum) & 0xFFF
    return 0


# Score map and non-maximum suppression

def score_map(image, settings, mask, last_row):
    width, height = settings.width, settings.height
    scores = [[0] * width for _ in range(height)]
    changed_columns = {}
    for y in range(5, min(height - 6, last_row) + 1):
        row = scores[y]
        for x in range(5, width - 5):
            key = (x >> 5, y >> 5)
            if key not in changed_columns:
                changed_columns[key] = tile_changed(mask, x, y)
            if changed_columns[key]:
                row[x] = fast_score(image, x, y, settings.threshold)
    return scores


def non_maximum_suppression(scores, width, first_row, last_row):
    corners = []
    for y in range(first_row, last_row + 1):
        above, row, below = scores[y - 1], scores[y], scores[y + 1]
        for x in range(1, width - 1):
            value = row[x]
            if not value:
                continue
            if (value > above[x - 1] and value > above[x] and value > above[x + 1]
                    and value > row[x - 1] and value >= row[x + 1]
                    and value >= below[x - 1] and value >= below[x] and value >= below[x + 1]):
                corners.append((x, y, value))
    return corners


# Descriptor

def descriptor(image, x, y, pairs):
    bits = 0
    for index, (ax, ay, bx, by) in enumerate(pairs):
        if image[y + ay][x + ax] < image[y + by][x + bx]:
            bits |= 1 << index
    return bits


class Corner:
    __slots__ = ("x", "y", "score", "descriptor", "arrival")

    def __init__(self, x, y, score, bits, arrival=0):
        self.x, self.y, self.score, self.descriptor, self.arrival = x, y, score, bits, arrival


def detect(image, settings, mask, lines, pairs):
    # Keep rows whose whole patch was received
    last_row = min(settings.height - 6, lines - 6)
    if last_row < 5:
        return []
    scores = score_map(image, settings, mask, last_row + 1)
    found = non_maximum_suppression(scores, settings.width, 5, last_row)
    return [Corner(x, y, score, descriptor(image, x, y, pairs)) for x, y, score in found]


# Records and their packing

def signed8(value):
    return value & 0xFF


def pack_record(record):
    kind = record["type"]
    word = (kind << 62) | ((record["tag"] & 3) << 60)
    if kind == RECORD_FRAME:
        word |= (record["reset"] & 3) << 58
        word |= min(record["corners"], 0x3FFF) << 44
        word |= min(record["drops"], 0x3FF) << 34
        word |= min(record["table_full"], 0x3FF) << 24
        word |= min(record["batches"], 0x3FF) << 14
        word |= min(record["refused"], 0xF) << 10
        word |= min(record["batch_cycles_max"], 0x1FF) << 1
        return (1 << 64) | word
    word |= (record["track"] & 0xFF) << 52
    word |= (record["x"] & 0x3FF) << 42
    word |= (record["y"] & 0x1FF) << 33
    if kind == RECORD_MATCH:
        word |= (record["distance"] & 0x1FF) << 24
        word |= signed8(record["vx"]) << 16
        word |= signed8(record["vy"]) << 8
        word |= record["age"] & 0xFF
    elif kind == RECORD_NEW:
        word |= (record["score"] & 0xFFF) << 21
    else:
        word |= (record["misses"] & 0xF) << 29
        word |= record["age"] & 0xFF
    return word


def unpack_record(value):
    word = value & ((1 << 64) - 1)
    kind = word >> 62
    record = {"type": kind, "tag": (word >> 60) & 3, "last": value >> 64}
    if kind == RECORD_FRAME:
        record.update(reset=(word >> 58) & 3, corners=(word >> 44) & 0x3FFF,
                      drops=(word >> 34) & 0x3FF, table_full=(word >> 24) & 0x3FF,
                      batches=(word >> 14) & 0x3FF, refused=(word >> 10) & 0xF,
                      batch_cycles_max=(word >> 1) & 0x1FF)
        return record

    def signed(value):
        return value - 256 if value & 0x80 else value

    record.update(track=(word >> 52) & 0xFF, x=(word >> 42) & 0x3FF, y=(word >> 33) & 0x1FF)
    if kind == RECORD_MATCH:
        record.update(distance=(word >> 24) & 0x1FF, vx=signed((word >> 16) & 0xFF),
                      vy=signed((word >> 8) & 0xFF), age=word & 0xFF)
    elif kind == RECORD_NEW:
        record.update(score=(word >> 21) & 0xFFF)
    else:
        record.update(misses=(word >> 29) & 0xF, age=word & 0xFF)
    return record


def describe_record(value):
    record = unpack_record(value)
    kind = record["type"]
    if kind == RECORD_FRAME:
        return ("FRAME tag {tag} reset {reset:02b} corners {corners} drops {drops} "
                "table_full {table_full} batches {batches} refused {refused} "
                "batch_cycles_max {batch_cycles_max}").format(**record)
    text = "{name} tag {tag} track {track} x {x} y {y}".format(
        name=("MATCH", "NEW", "EVICT")[kind], **record)
    if kind == RECORD_MATCH:
        text += " distance {distance} vx {vx} vy {vy} age {age}".format(**record)
    elif kind == RECORD_NEW:
        text += " score {score}".format(**record)
    else:
        text += " misses {misses} age {age}".format(**record)
    return text


def frame_record(tag, reset=0, corners=0, drops=0, table_full=0, batches=0,
                 refused=0, batch_cycles_max=0):
    return {"type": RECORD_FRAME, "tag": tag, "reset": reset, "corners": corners,
            "drops": drops, "table_full": table_full, "batches": batches,
            "refused": refused, "batch_cycles_max": batch_cycles_max}


# Track table

class Track:
    __slots__ = ("x", "y", "vx", "vy", "age", "misses", "seen", "descriptor")

    def __init__(self, x, y, bits):
        self.x, self.y = x, y
        self.vx = self.vy = 0
        self.age = self.misses = 0
        self.seen = True
        self.descriptor = bits


def saturate(value, low, high):
    return min(max(value, low), high)


def lane_search(table, corner, settings):
    best = second = NO_DISTANCE
    best_track = None
    radius = settings.window_radius
    for index, track in enumerate(table):
        if track is None or track.seen:
            continue
        if abs(corner.x - (track.x + track.vx)) > radius or abs(corner.y - (track.y + track.vy)) > radius:
            continue
        distance = (corner.descriptor ^ track.descriptor).bit_count()
        if distance < best:
            second = best
            best, best_track = distance, index
        elif distance < second:
            second = distance
    return best, second, best_track


def run_batch(table, batch, settings, tag):
    # Search every lane against the table as it stood before the batch
    choices = []
    for corner in batch:
        best, second, best_track = lane_search(table, corner, settings)
        chosen = (best_track is not None and best <= settings.match_distance
                  and second - best >= settings.match_margin)
        choices.append((best_track if chosen else None, best))

    # Give each chosen track to the lowest distance, then the lowest lane
    owners = {}
    for lane, (track, best) in enumerate(choices):
        if track is not None and (track not in owners or best < choices[owners[track]][1]):
            owners[track] = lane

    free_entries = deque(index for index, track in enumerate(table) if track is None)
    records = []
    refused = 0
    for lane, corner in enumerate(batch):
        track_index, best = choices[lane]
        if track_index is not None and owners[track_index] == lane:
            track = table[track_index]
            track.vx = saturate(corner.x - track.x, -128, 127)
            track.vy = saturate(corner.y - track.y, -128, 127)
            track.x, track.y = corner.x, corner.y
            track.age = min(track.age + 1, 255)
            track.misses = 0
            track.seen = True
            track.descriptor = corner.descriptor
            records.append({"type": RECORD_MATCH, "tag": tag, "track": track_index,
                            "x": track.x, "y": track.y, "distance": best,
                            "vx": track.vx, "vy": track.vy, "age": track.age})
        elif free_entries:
            track_index = free_entries.popleft()
            table[track_index] = Track(corner.x, corner.y, corner.descriptor)
            records.append({"type": RECORD_NEW, "tag": tag, "track": track_index,
                            "x": corner.x, "y": corner.y, "score": corner.score})
        else:
            refused += 1
    return records, refused


def frame_end_sweep(table, frame):
    records = []
    for index, track in enumerate(table):
        if track is None:
            continue
        if track.seen:
            track.seen = False
            continue
        if frame.header_complete and tile_changed(frame.mask, track.x, track.y):
            track.misses = min(track.misses + 1, 15)
            if track.misses > frame.settings.miss_limit:
                records.append({"type": RECORD_EVICT, "tag": frame.tag, "track": index,
                                "x": track.x, "y": track.y, "misses": track.misses,
                                "age": track.age})
                table[index] = None
    return records


# Frame parsing and acceptance

class Frame:
    def __init__(self, tag, settings):
        self.tag = tag
        self.settings = settings
        self.header_beats = 0
        self.mask = 0
        self.rows = []
        self.line = bytearray()
        self.beat_times = []
        self.corners = 0
        self.drops = 0
        self.table_full = 0
        self.batches = 0
        self.refused = 0
        self.finish = None

    @property
    def header_complete(self):
        return self.header_beats >= HEADER_BEATS

    @property
    def complete(self):
        return len(self.rows) >= self.settings.height

    def take(self, data, time):
        if self.header_beats < HEADER_BEATS:
            self.mask |= (data & 0xFF) << (8 * self.header_beats)
            self.header_beats += 1
            if self.header_beats == HEADER_BEATS:
                self.mask &= (1 << MASK_BITS) - 1
            return
        self.line.append(data & 0xFF)
        self.beat_times.append(time)
        if len(self.line) == self.settings.width:
            self.rows.append(self.line)
            self.line = bytearray()


class Model:
    def __init__(self, pairs=None):
        self.pairs = pairs or load_pairs()
        self.now = POWER_UP_CYCLES
        self.records = []
        self.sequence = 0
        self.refusals = []
        self.core_resets = []
        self.stops = []
        self.hazards = []
        self.max_queue = 0
        self.total_drops = 0
        self.total_refused = 0
        self.clear_core()
        self.emit(0, frame_record(0, reset=RESET_CORE | RESET_FABRIC))

    def clear_core(self):
        self.config = reset_config()
        self.next_tag = 0
        self.table = [None] * TRACKS
        self.current = None
        self.accepted = []
        self.arrivals = deque()
        self.queue = deque()
        self.loaded = []
        self.backend_free = self.now
        self.pending_refused = 0

    def emit(self, time, record):
        self.records.append((time, self.sequence, record))
        self.sequence += 1

    # Pixel stream
    def beat(self, tuser, data):
        time = self.now
        self.now += 1
        if tuser:
            self.header(time, data)
            return
        if self.current is None:
            return
        self.current.take(data, time)
        if self.current.header_complete and self.current.complete:
            self.close_frame(time)

    def header(self, time, data):
        if self.current is not None:
            self.close_frame(time)
        self.advance(time)

        # Check acceptance against frames not yet closed by their FRAME record
        self.accepted = [frame for frame in self.accepted
                         if frame.finish is None or frame.finish > time - ACCEPT_MARGIN]
        waiting = [frame for frame in self.accepted if frame.finish is None or frame.finish > time]
        if len(waiting) < 2 <= len(self.accepted):
            self.hazards.append(f"header at cycle {time} accepted within {ACCEPT_MARGIN} cycles of a refusal")
        if len(waiting) >= 2:
            self.refusals.append(time)
            self.total_refused += 1
            self.pending_refused += 1
            self.current = None
            return

        frame = Frame(self.next_tag, Settings(self.config))
        self.next_tag = (self.next_tag + 1) & 3
        frame.refused = self.pending_refused
        self.pending_refused = 0
        self.accepted.append(frame)
        self.current = frame
        frame.take(data, time)

    def close_frame(self, time):
        frame = self.current
        self.current = None
        corners = []
        if frame.header_complete:
            corners = detect(frame.rows, frame.settings, frame.mask, len(frame.rows), self.pairs)
        frame.corners = len(corners)
        width = frame.settings.width
        end_time = time + 1
        for corner in corners:
            corner.arrival = frame.beat_times[(corner.y + 5) * width + corner.x + 5] + CORNER_LATENCY
            end_time = max(end_time, corner.arrival + 1)
            self.arrivals.append(("candidate", frame, corner, corner.arrival))
        self.arrivals.append(("end", frame, None, end_time))

    # Candidate queue and back end timing
    def occupancy(self, time):
        self.loaded = [release for release in self.loaded if release > time]
        return len(self.queue) + len(self.loaded)

    def stopped_until(self, start):
        moved = True
        while moved:
            moved = False
            for begin, end in self.stops:
                if begin <= start < end:
                    start = end
                    moved = True
        return start

    def next_action(self):
        if not self.queue:
            return None
        if self.queue[0][0] == "end":
            return self.stopped_until(max(self.backend_free, self.queue[0][3])), "sweep", 1
        count = 0
        for entry in self.queue:
            if entry[0] == "end" or count == LANES:
                break
            count += 1
        if count == LANES:
            ready = self.queue[LANES - 1][3]
        elif len(self.queue) > count and self.queue[count][0] == "end":
            ready = self.queue[count][3]
        else:
            return None
        return self.stopped_until(max(self.backend_free, ready)), "batch", count

    def advance(self, limit):
        while True:
            arrival = self.arrivals[0][3] if self.arrivals else math.inf
            action = self.next_action()
            start = action[0] if action else math.inf
            if min(arrival, start) > limit or min(arrival, start) == math.inf:
                return
            if arrival <= start:
                self.write_entry(self.arrivals.popleft())
            elif action[1] == "sweep":
                self.sweep(start)
            else:
                self.batch(start, action[2])

    def write_entry(self, entry):
        kind, frame, _, time = entry
        used = self.occupancy(time)
        if kind == "candidate" and QUEUE_ENTRIES - used < QUEUE_FREE_FOR_CANDIDATE:
            frame.drops += 1
            self.total_drops += 1
            return
        self.queue.append(entry)
        self.max_queue = max(self.max_queue, used + 1)

    def batch(self, start, count):
        entries = [self.queue.popleft() for _ in range(count)]
        frame = entries[0][1]
        self.loaded.extend([start + BATCH_LOAD] * count)
        records, refused = run_batch(self.table, [entry[2] for entry in entries], frame.settings, frame.tag)
        frame.batches += 1
        frame.table_full += refused
        self.backend_free = start + BATCH_PERIOD
        for record in records:
            self.emit(start + BATCH_LOAD + BATCH_HOLD, record)

    def sweep(self, start):
        frame = self.queue.popleft()[1]
        writes = sum(1 for track in self.table if track is not None)
        records = frame_end_sweep(self.table, frame)
        finish = (start + SWEEP_CYCLES + SWEEP_WRITE_CYCLES * writes
                  + EVICT_RECORD_CYCLES * len(records) + FRAME_RECORD_CYCLES)
        for record in records:
            self.emit(finish - 1, record)
        self.emit(finish, frame_record(frame.tag, corners=frame.corners, drops=frame.drops,
                                       table_full=frame.table_full, batches=frame.batches,
                                       refused=frame.refused,
                                       batch_cycles_max=BATCH_HOLD if frame.batches else 0))
        frame.finish = finish
        self.backend_free = finish

    # Stimulus operations
    def idle(self, cycles):
        self.now += cycles

    def configure(self, words):
        self.now += int(len(words) * FABRIC_TO_CORE) + CONFIG_SYNC_CYCLES
        self.config.update(packet_writes(words))
        self.now += CONFIG_SETTLE_CYCLES

    # A packet queued with no wait is merged ahead of the send that must follow it
    def queue_packet(self, words):
        self.now += int(len(words) * FABRIC_TO_CORE)
        self.config.update(packet_writes(words))

    def drain(self):
        if self.current is not None:
            raise ValueError(f"drain at cycle {self.now} while a frame is open")
        self.advance(math.inf)
        last = max((time for time, _, _ in self.records), default=0)
        self.now = max(self.now, last + 20) + DRAIN_SETTLE_CYCLES

    def core_reset(self, cycles):
        time = self.now
        self.advance(time)
        self.records = [entry for entry in self.records if entry[0] <= time]
        self.core_resets.append(time)
        self.now = time + cycles + CORE_RESET_CLEAR_CYCLES
        self.clear_core()
        self.emit(time + cycles + 8, frame_record(0, reset=RESET_CORE))

    def fabric_reset(self, cycles):
        time = self.now
        self.advance(time)
        length = int(math.ceil(cycles * FABRIC_TO_CORE)) + 16
        self.stops.append((time, time + length))
        self.emit(time + length, frame_record(0, reset=RESET_FABRIC))
        self.now = time + length

    # The testbench holds trk_tready low while the stimulus goes on. Taking the
    # back end as stopped for the whole hold keeps the timing an upper bound.
    def hold_records(self, cycles):
        self.advance(self.now)
        self.stops.append((self.now, self.now + cycles))

    def finish(self):
        self.advance(math.inf)

    # Record stream in order; refusals ride on the next accepted frame's record
    def record_stream(self):
        ordered = sorted(self.records, key=lambda entry: (entry[0], entry[1]))
        return [pack_record(record) for _, _, record in ordered]


# Stimulus playback

def read_hex_lines(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def split_packets(words):
    packets, packet = [], []
    for word in words:
        packet.append(word)
        if word >> 32:
            packets.append(packet)
            packet = []
    return packets


def play(stimulus, config_words, pairs=None):
    model = Model(pairs)
    packets = deque(split_packets(config_words))
    for index, word in enumerate(stimulus):
        opcode, argument = word >> 12, word & 0xFFF
        if opcode == 0x0:
            model.beat((word >> 8) & 1, word & 0xFF)
        elif opcode == 0x1:
            model.idle(argument)
        elif opcode == 0x2:
            model.configure(packets.popleft())
        elif opcode == 0x3:
            model.drain()
        elif opcode == 0x4:
            model.core_reset(argument)
        elif opcode == 0x5:
            model.fabric_reset(argument)
        elif opcode == 0x6:
            if index + 1 >= len(stimulus) or stimulus[index + 1] >> 12 != 0x2:
                raise ValueError(f"stimulus word {index} queues a packet that no send follows")
            model.queue_packet(packets.popleft())
        elif opcode == 0x7:
            model.hold_records(argument * HOLD_UNIT)
        elif opcode == 0xF:
            break
        else:
            raise ValueError(f"unknown stimulus opcode {opcode:#x}")
    model.finish()
    return model


def format_record(value):
    return f"{value:017x}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Play a stimulus through the Cornflower-FTRK model")
    parser.add_argument("stim", help="NAME.stim")
    parser.add_argument("--cfg", help="configuration words, NAME.cfg by default")
    parser.add_argument("--output", "-o", help="write records here instead of standard output")
    parser.add_argument("--decode", action="store_true", help="print records in words")
    arguments = parser.parse_args(argv)

    stim_path = pathlib.Path(arguments.stim)
    cfg_path = pathlib.Path(arguments.cfg) if arguments.cfg else stim_path.with_suffix(".cfg")
    config_words = read_hex_lines(cfg_path) if cfg_path.exists() else []
    model = play(read_hex_lines(stim_path), config_words)
    stream = model.record_stream()

    lines = [describe_record(value) if arguments.decode else format_record(value) for value in stream]
    text = "\n".join(lines) + "\n"
    if arguments.output:
        pathlib.Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)
    print(f"ftrk_model: {len(stream)} records, drops {model.total_drops}, refused {model.total_refused}, "
          f"queue peak {model.max_queue}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
