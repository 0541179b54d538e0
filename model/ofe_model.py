# ----------------------------------------------------------------------------
# ofe_model.py
# Slice-level reference model of the optical-flow engine
# ----------------------------------------------------------------------------

import numpy as np

SENSOR_WIDTH = 320
SENSOR_HEIGHT = 240
TILE_WIDTH = 160
TILE_HEIGHT = 120
HALO = 8
BLOCK_RADIUS = 4
WINDOW_RADIUS = 7
SEARCH_RADIUS = 3
SCALES = 3

MATCHES_LIMIT = 2047
UNQUALIFIED_LIMIT = 1023
MEAN_LIMIT = 1023

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

CTRL = 0x00
CLEAR = 0x04
THRESHOLD = 0x08
BOUNDS = 0x0C
BAND = 0x10
CYCLE_LIMIT = 0x14
MATCH_LIMITS = 0x18
FIFO_LEVEL = 0x20
EVENT_COUNT = 0x24
DROP_COUNT = 0x28
MATCH_COUNT = 0x2C
UNQUALIFIED_COUNT = 0x30
ABANDON_COUNT = 0x34
ROTATION_COUNT = 0x38
THRESHOLD_NOW = 0x3C
MEAN_DISTANCE = 0x40
TILE_MATCHES_01 = 0x44
TILE_MATCHES_23 = 0x48
ID = 0x4C

# BLOCK 0x0FE0, MAJOR 0x14 (release 1.4 of the base layers), METAL 0x00
ID_VALUE = 0x0FE0_1400

# CLEAR bits, and the FIFO level that sets HIGH_WATER (FIFO_LEVEL bit 31)
CLEAR_COUNTERS = 0x1
CLEAR_HIGH_WATER = 0x2
HIGH_WATER_LEVEL = 384
HIGH_WATER_BIT = 31

CONFIG_RESET = {
    CTRL:         0x0000_0001,
    THRESHOLD:    0x0000_0800,
    BOUNDS:       0x4000_0040,
    BAND:         0x0030_0010,
    CYCLE_LIMIT:  0x0000_0000,
    MATCH_LIMITS: 0x000C_2805,
}

CONFIG_MASK = {
    CTRL:         0x0000_0003,
    THRESHOLD:    0x0000_FFFF,
    BOUNDS:       0xFFFF_FFFF,
    BAND:         0x03FF_03FF,
    CYCLE_LIMIT:  0x00FF_FFFF,
    MATCH_LIMITS: 0x007F_7F7F,
}

STATUS_REGISTERS = (
    FIFO_LEVEL, EVENT_COUNT, DROP_COUNT, MATCH_COUNT, UNQUALIFIED_COUNT,
    ABANDON_COUNT, ROTATION_COUNT, THRESHOLD_NOW, MEAN_DISTANCE,
    TILE_MATCHES_01, TILE_MATCHES_23,
)

COUNTERS = (
    EVENT_COUNT, DROP_COUNT, MATCH_COUNT, UNQUALIFIED_COUNT, ABANDON_COUNT,
    ROTATION_COUNT,
)

# ----------------------------------------------------------------------------
# Event fields and coordinates
# ----------------------------------------------------------------------------


def event_word(x, y, polarity, timestamp):
    return ((x & 0x1FF) << 23) | ((y & 0xFF) << 15) | ((polarity & 1) << 14) | (timestamp & 0x3FFF)


def event_fields(word):
    return (word >> 23) & 0x1FF, (word >> 15) & 0xFF, (word >> 14) & 1, word & 0x3FFF


def in_sensor(x, y):
    return x < SENSOR_WIDTH and y < SENSOR_HEIGHT


def mirror_x(tile):
    return tile in (1, 3)


def mirror_y(tile):
    return tile in (2, 3)


def to_local(tile, x, y):
    u = SENSOR_WIDTH - 1 - x if mirror_x(tile) else x
    v = SENSOR_HEIGHT - 1 - y if mirror_y(tile) else y
    return u, v


def to_sensor_displacement(tile, dx, dy):
    return (-dx if mirror_x(tile) else dx), (-dy if mirror_y(tile) else dy)


def stored_width(scale):
    return (TILE_WIDTH >> scale) + HALO


def stored_height(scale):
    return (TILE_HEIGHT >> scale) + HALO


def stores(u, v, scale):
    return (u >> scale) < stored_width(scale) and (v >> scale) < stored_height(scale)


def targets(x, y):
    """Tiles that store the event at some scale, with local coordinates."""
    result = []
    for tile in range(4):
        u, v = to_local(tile, x, y)
        if any(stores(u, v, scale) for scale in range(SCALES)):
            result.append((tile, u, v))
    return result


def owner(x, y):
    for tile in range(4):
        u, v = to_local(tile, x, y)
        if u < TILE_WIDTH and v < TILE_HEIGHT:
            return tile, u, v
    raise ValueError("event outside the sensor")


def signed_field(value, width):
    return value & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------


def tile_flow_word(u, v, dx, dy, scale, distance, polarity, timestamp, sequence):
    return ((u & 0xFF) << 40) | ((v & 0x7F) << 33) | (signed_field(dx, 3) << 30) \
        | (signed_field(dy, 3) << 27) | ((scale & 3) << 25) | ((distance & 0x7F) << 18) \
        | ((polarity & 1) << 17) | ((timestamp & 0x3FFF) << 3) | (sequence & 7)


def stream_word(tile, flow):
    u = (flow >> 40) & 0xFF
    v = (flow >> 33) & 0x7F
    dx = ((flow >> 30) & 7) - (8 if (flow >> 32) & 1 else 0)
    dy = ((flow >> 27) & 7) - (8 if (flow >> 29) & 1 else 0)
    scale = (flow >> 25) & 3
    distance = (flow >> 18) & 0x7F
    polarity = (flow >> 17) & 1
    timestamp = (flow >> 3) & 0x3FFF
    sequence = flow & 7
    x = SENSOR_WIDTH - 1 - u if mirror_x(tile) else u
    y = SENSOR_HEIGHT - 1 - v if mirror_y(tile) else v
    sdx, sdy = to_sensor_displacement(tile, dx, dy)
    return ((tile & 3) << 62) | ((x & 0x1FF) << 53) | ((y & 0xFF) << 45) \
        | (signed_field(sdx, 3) << 42) | (signed_field(sdy, 3) << 39) | (scale << 37) \
        | (distance << 30) | (polarity << 29) | (timestamp << 15) | (sequence << 12) \
        | (signed_field(sdx << scale, 6) << 6) | signed_field(sdy << scale, 6)


def stream_fields(word):
    def signed(value, width):
        return value - (1 << width) if value >> (width - 1) else value
    return {
        "tile":      (word >> 62) & 3,
        "x":         (word >> 53) & 0x1FF,
        "y":         (word >> 45) & 0xFF,
        "dx":        signed((word >> 42) & 7, 3),
        "dy":        signed((word >> 39) & 7, 3),
        "scale":     (word >> 37) & 3,
        "distance":  (word >> 30) & 0x7F,
        "polarity":  (word >> 29) & 1,
        "timestamp": (word >> 15) & 0x3FFF,
        "sequence":  (word >> 12) & 7,
        "dx_full":   signed((word >> 6) & 0x3F, 6),
        "dy_full":   signed(word & 0x3F, 6),
    }


def statistics_word(tile, abandoned, matches, distance_sum, unqualified):
    return ((tile & 3) << 38) | ((1 if abandoned else 0) << 37) | ((matches & 0x7FF) << 26) \
        | ((distance_sum & 0xFFFF) << 10) | (unqualified & 0x3FF)


# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------


class TileSlice:
    """One tile's binary slice at three scales, indexed [v_s, u_s]."""

    def __init__(self):
        self.planes = [np.zeros((stored_height(s), stored_width(s)), dtype=np.uint8)
                       for s in range(SCALES)]

    def add(self, u, v):
        for scale in range(SCALES):
            if stores(u, v, scale):
                self.planes[scale][v >> scale, u >> scale] = 1

    def region(self, scale, u_centre, v_centre, radius):
        """Square around a pixel; pixels outside the stored region read 0."""
        plane = self.planes[scale]
        size = 2 * radius + 1
        out = np.zeros((size, size), dtype=np.uint8)
        for j in range(size):
            v_s = v_centre - radius + j
            if v_s < 0 or v_s >= plane.shape[0]:
                continue
            for i in range(size):
                u_s = u_centre - radius + i
                if 0 <= u_s < plane.shape[1]:
                    out[j, i] = plane[v_s, u_s]
        return out


class SliceStatistics:
    def __init__(self):
        self.matches = 0
        self.distance_sum = 0
        self.unqualified = 0
        self.abandoned = False

    def add_match(self, distance_full):
        if self.matches < MATCHES_LIMIT:
            self.matches += 1
            self.distance_sum += distance_full

    def add_unqualified(self):
        self.unqualified = min(UNQUALIFIED_LIMIT, self.unqualified + 1)


# ----------------------------------------------------------------------------
# Matching
# ----------------------------------------------------------------------------


class MatchLimits:
    def __init__(self, min_set, max_set, max_distance):
        self.min_set = min_set
        self.max_set = max_set
        self.max_distance = max_distance


def score_scale(tile, previous, older, u, v, scale):
    """Best candidate of one scale: (distance, dx, dy, set pixels), local dx, dy."""
    u_s = u >> scale
    v_s = v >> scale
    block = previous.region(scale, u_s, v_s, BLOCK_RADIUS).astype(np.int32)
    window = older.region(scale, u_s, v_s, WINDOW_RADIUS).astype(np.int32)
    set_pixels = int(block.sum())
    best = None
    for dy in range(-SEARCH_RADIUS, SEARCH_RADIUS + 1):
        for dx in range(-SEARCH_RADIUS, SEARCH_RADIUS + 1):
            # O(u_s + i - dx, v_s + j - dy) sits at window index (i - dx + 7, j - dy + 7)
            shifted = window[WINDOW_RADIUS - BLOCK_RADIUS - dy:WINDOW_RADIUS + BLOCK_RADIUS + 1 - dy,
                             WINDOW_RADIUS - BLOCK_RADIUS - dx:WINDOW_RADIUS + BLOCK_RADIUS + 1 - dx]
            distance = int(np.count_nonzero(block != shifted))
            sdx, sdy = to_sensor_displacement(tile, dx, dy)
            key = (distance, abs(dx) + abs(dy), sdy, sdx)
            if best is None or key < best[0]:
                best = (key, dx, dy)
    return best[0][0], best[1], best[2], set_pixels


def qualifies(distance, set_pixels, limits):
    return (limits.min_set <= set_pixels <= limits.max_set
            and distance <= limits.max_distance
            and 2 * distance <= set_pixels)


def match(tile, previous, older, u, v, limits):
    """Finest qualifying scale as (scale, dx, dy, distance), or None."""
    for scale in range(SCALES):
        distance, dx, dy, set_pixels = score_scale(tile, previous, older, u, v, scale)
        if qualifies(distance, set_pixels, limits):
            return scale, dx, dy, distance
    return None


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------


class Outcome:
    NONE = "none"
    WORD = "word"
    UNQUALIFIED = "unqualified"
    DROPPED = "dropped"

    def __init__(self, kind, tile=None, word=0, slice_index=None, targets=()):
        self.kind = kind
        self.tile = tile
        self.word = word
        self.slice_index = slice_index
        self.targets = targets


class Engine:
    """Slices, matches, statistics and the rotation controller at slice level.

    Each slice holds the events dispatched between two rotations. A count
    rotation closes the slice in the event call that reaches N; a cycle-limit
    rotation is applied with rotate().
    """

    def __init__(self):
        self.config = dict(CONFIG_RESET)
        self.core_reset()

    # configuration
    def field(self, address, low, width):
        return (self.config[address] >> low) & ((1 << width) - 1)

    @property
    def match_enable(self):
        return self.field(CTRL, 0, 1)

    @property
    def adapt_enable(self):
        return self.field(CTRL, 1, 1)

    @property
    def threshold(self):
        return max(1, self.field(THRESHOLD, 0, 16))

    @property
    def limits(self):
        return MatchLimits(self.field(MATCH_LIMITS, 0, 7), self.field(MATCH_LIMITS, 8, 7),
                           self.field(MATCH_LIMITS, 16, 7))

    def write(self, address, data, strobe=0xF):
        address &= 0xFC
        if address == CLEAR:
            if strobe & 1 and data & CLEAR_COUNTERS:
                for counter in COUNTERS:
                    self.counters[counter] = 0
            # A level still at 384 or more sets the flag again after the clear.
            if strobe & 1 and data & CLEAR_HIGH_WATER:
                self.high_water = False
                self.fifo(self.fifo_level)
            return
        if address not in self.config:
            return
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        mask &= CONFIG_MASK[address]
        self.config[address] = (self.config[address] & ~mask) | (data & mask)
        if address == THRESHOLD:
            self.n = self.threshold

    def axil_reset(self):
        self.config = dict(CONFIG_RESET)
        self.n = self.threshold

    def core_reset(self):
        self.tiles = [[TileSlice()] for _ in range(4)]
        self.statistics = [[SliceStatistics()] for _ in range(4)]
        self.rotations = 0
        self.slice_count = 0
        self.n = self.threshold
        self.mean = 0
        self.tile_matches = [0, 0, 0, 0]
        self.counters = {counter: 0 for counter in COUNTERS}
        self.fifo_level = 0
        self.high_water = False
        self.history = []

    def sensor_reset(self):
        """The reset handshake empties the FIFO and leaves HIGH_WATER."""
        self.fifo_level = 0

    def fifo(self, level):
        """Level of the FIFO as its read side sees it."""
        self.fifo_level = level
        if level >= HIGH_WATER_LEVEL:
            self.high_water = True

    @property
    def current_n(self):
        return self.threshold if not self.adapt_enable else self.n

    def read(self, address):
        address &= 0xFC
        if address in self.config:
            return self.config[address]
        if address in self.counters:
            return self.counters[address] & 0xFFFF_FFFF
        if address == FIFO_LEVEL:
            return (int(self.high_water) << HIGH_WATER_BIT) | self.fifo_level
        if address == THRESHOLD_NOW:
            return self.current_n
        if address == MEAN_DISTANCE:
            return self.mean
        if address == TILE_MATCHES_01:
            return self.tile_matches[0] | (self.tile_matches[1] << 16)
        if address == TILE_MATCHES_23:
            return self.tile_matches[2] | (self.tile_matches[3] << 16)
        if address == ID:
            return ID_VALUE
        return 0

    # events
    def event(self, word, matched=True):
        """Dispatch one event word. matched=False models a busy engine."""
        x, y, polarity, timestamp = event_fields(word)
        if not in_sensor(x, y):
            self.counters[DROP_COUNT] += 1
            return Outcome(Outcome.DROPPED)
        self.counters[EVENT_COUNT] += 1
        slice_index = self.rotations
        reached = targets(x, y)
        for tile, u, v in reached:
            self.tiles[tile][-1].add(u, v)
        tile, u, v = owner(x, y)
        outcome = Outcome(Outcome.NONE, tile, slice_index=slice_index,
                          targets=tuple(t for t, _, _ in reached))
        if self.match_enable and self.rotations >= 2:
            previous = self.tiles[tile][-2]
            older = self.tiles[tile][-3]
            result = match(tile, previous, older, u, v, self.limits)
            if result is None:
                outcome.kind = Outcome.UNQUALIFIED
                if matched:
                    self.statistics[tile][-1].add_unqualified()
            else:
                scale, dx, dy, distance = result
                flow = tile_flow_word(u, v, dx, dy, scale, distance, polarity, timestamp,
                                      slice_index & 7)
                outcome.kind = Outcome.WORD
                outcome.word = stream_word(tile, flow)
                if matched:
                    self.statistics[tile][-1].add_match((abs(dx) + abs(dy)) << scale)
                    self.counters[MATCH_COUNT] += 1
        self.slice_count += 1
        if self.slice_count >= self.current_n:
            self.rotate()
        return outcome

    def abandon(self, tile):
        """A match of the current slice abandoned at the coming rotation."""
        self.statistics[tile][-1].abandoned = True

    # rotation and the update of N
    def rotate(self):
        ended = [self.statistics[tile][-1] for tile in range(4)]
        events = self.slice_count
        self.rotations += 1
        self.counters[ROTATION_COUNT] += 1
        for tile in range(4):
            self.tiles[tile].append(TileSlice())
            self.tiles[tile] = self.tiles[tile][-3:]
            self.statistics[tile].append(SliceStatistics())
            self.statistics[tile] = self.statistics[tile][-2:]
        self.slice_count = 0

        matches = sum(s.matches for s in ended)
        distance_sum = sum(s.distance_sum for s in ended)
        self.counters[UNQUALIFIED_COUNT] += sum(s.unqualified for s in ended)
        self.counters[ABANDON_COUNT] += sum(1 for s in ended if s.abandoned)
        self.tile_matches = [s.matches for s in ended]
        mean = None
        if matches > 0:
            mean = min(MEAN_LIMIT, (distance_sum * 16) // matches)
            self.mean = mean
        if self.adapt_enable:
            self.n = self.update_n(self.n, matches, mean, events)
        else:
            self.n = self.threshold
        words = [statistics_word(tile, s.abandoned, s.matches, s.distance_sum, s.unqualified)
                 for tile, s in enumerate(ended)]
        self.history.append({"events": events, "matches": matches, "words": words,
                             "distance_sum": distance_sum, "mean": mean, "n": self.current_n})

    def update_n(self, n, matches, mean, events):
        step = max(1, n // 8)
        dist_low = self.field(BAND, 0, 10)
        dist_high = self.field(BAND, 16, 10)
        target = self.threshold
        if matches > 0:
            if mean > dist_high:
                result = n - step
            elif mean < dist_low:
                result = n + step
            else:
                result = n
        elif events > 0:
            if n < target:
                result = min(n + step, target)
            elif n > target:
                result = max(n - step, target)
            else:
                result = n
        else:
            result = n
        lower = max(1, self.field(BOUNDS, 0, 16))
        upper = self.field(BOUNDS, 16, 16)
        if result > upper:
            result = upper
        if result < lower:
            result = lower
        return result
