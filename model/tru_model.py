#!/usr/bin/env python3
# ==============================================================================
# tru_model.py  Reference model of the texture residency unit
# ==============================================================================

import argparse
import sys
from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

LANES          = 4
FORMATS        = 16
REGIONS        = 2048
MAP_WORDS      = 256
SETS           = 256
SHAPE_RESET    = 0x77
REISSUE_RESET  = 3
REISSUE_MAX    = 7

TAP_BITS       = 45
LANE_BITS      = 48
REQUEST_BITS   = 256
RESULT_BITS    = 192

STATUS_RESIDENT    = 0
STATUS_COARSER     = 1
STATUS_TAIL        = 2
STATUS_NONRESIDENT = 3
STATUS_FAULT       = 4

OPCODE_FILL           = 1
OPCODE_MAP_WRITE      = 2
OPCODE_INVALIDATE     = 3
OPCODE_INVALIDATE_ALL = 4
OPCODE_REGION_WRITE   = 5

ADDRESS_REISSUE_LIMIT = 0x10
ADDRESS_CONTROL       = 0x11
ADDRESS_STATUS        = 0x12
ADDRESS_COUNT         = 0x20

CONTROL_COMMIT   = 0x01
CONTROL_SNAPSHOT = 0x02
CONTROL_CLEAR    = 0x04
CONTROL_CLEAR_FAULT = 0x08

RING_COMMIT_PENDING   = 0x01
RING_SNAPSHOT_PENDING = 0x02
RING_READBACK_PENDING = 0x04
RING_CONFIG_LOST      = 0x08
RING_TAIL_FAULT       = 0x10

MISS_KIND          = 0
COMPLETION_KIND    = 1
CHANGE_NUMBERS     = 1 << 16

HIT_LATENCY_ONE_PASS = 10


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# ------------------------------------------------------------------------------
# Request and result records
# ------------------------------------------------------------------------------

@dataclass
class Tap:
    u:     int
    v:     int
    layer: int
    lod:   int


@dataclass
class Quad:
    taps:     list
    handle:   int
    format:   int
    tail_lod: int


@dataclass
class LaneResult:
    tile:     int
    lod:      int
    status:   int
    reissues: int


@dataclass
class Config:
    shapes:        list = field(default_factory=lambda: [SHAPE_RESET] * FORMATS)
    reissue_limit: int  = REISSUE_RESET

    def width_log2(self, format_index):
        return self.shapes[format_index] & 0xF

    def height_log2(self, format_index):
        return (self.shapes[format_index] >> 4) & 0xF


# ------------------------------------------------------------------------------
# Port packing
# ------------------------------------------------------------------------------

def pack_request(quad):
    word = 0
    for index, tap in enumerate(quad.taps):
        tap_word = (tap.u & 0x3FFF)
        tap_word |= (tap.v & 0x3FFF) << 14
        tap_word |= (tap.layer & 0x1FF) << 28
        tap_word |= (tap.lod & 0xFF) << 37
        word |= tap_word << (TAP_BITS * index)
    word |= (quad.handle & 0xFFF) << 180
    word |= (quad.format & 0xF) << 192
    word |= (quad.tail_lod & 0xF) << 196
    return word


def unpack_request(word):
    taps = []
    for index in range(LANES):
        tap_word = bits(word, TAP_BITS * index + 44, TAP_BITS * index)
        taps.append(Tap(u=bits(tap_word, 13, 0),
                        v=bits(tap_word, 27, 14),
                        layer=bits(tap_word, 36, 28),
                        lod=bits(tap_word, 44, 37)))
    return Quad(taps=taps,
                handle=bits(word, 191, 180),
                format=bits(word, 195, 192),
                tail_lod=bits(word, 199, 196))


def pack_result(lanes):
    word = 0
    for index, lane in enumerate(lanes):
        lane_word = lane.tile & 0xFFFFFFF
        lane_word |= (lane.lod & 0xFF) << 28
        lane_word |= (lane.status & 0x7) << 36
        lane_word |= (lane.reissues & 0x7) << 39
        word |= lane_word << (LANE_BITS * index)
    return word


def unpack_result(word):
    lanes = []
    for index in range(LANES):
        lane_word = bits(word, LANE_BITS * index + 47, LANE_BITS * index)
        lanes.append(LaneResult(tile=bits(lane_word, 27, 0),
                                lod=bits(lane_word, 35, 28),
                                status=bits(lane_word, 38, 36),
                                reissues=bits(lane_word, 41, 39)))
    return lanes


def pack_miss(key):
    return (MISS_KIND << 63) | (key & ((1 << 41) - 1))


def pack_completion(number):
    return (COMPLETION_KIND << 63) | (number % CHANGE_NUMBERS)


def unpack_miss_port(word):
    """Return (kind, key or change number) of one miss-port message."""
    if bits(word, 63, 63) == COMPLETION_KIND:
        return COMPLETION_KIND, bits(word, 15, 0)
    return MISS_KIND, bits(word, 40, 0)


def change_number(index):
    """Number of the index-th translation change since rst_n, counting from 1."""
    return index % CHANGE_NUMBERS


def pack_fill(opcode, key=0, tile=0, resident=False, address=0, data=0):
    word = (opcode & 0xF) << 124
    if opcode in (OPCODE_FILL, OPCODE_MAP_WRITE):
        word |= key & ((1 << 41) - 1)
        word |= (tile & 0xFFFFFFF) << 41
        word |= int(bool(resident)) << 69
    elif opcode == OPCODE_INVALIDATE:
        word |= key & ((1 << 41) - 1)
    elif opcode == OPCODE_REGION_WRITE:
        word |= address & 0xFF
        word |= (data & 0xFFFFFFFF) << 8
    return word


# ------------------------------------------------------------------------------
# Region stage
# ------------------------------------------------------------------------------

def region_index(handle, tap):
    return (((handle ^ tap.layer) & 0x7) << 8) | (bits(tap.v, 13, 10) << 4) | bits(tap.u, 13, 10)


def reset_map():
    """Minimum-LOD map after the reset sweep, which clamps no LOD."""
    return [0] * REGIONS


def map_words(min_lod_map):
    words = [0] * MAP_WORDS
    for region, min_lod in enumerate(min_lod_map):
        words[region >> 3] |= (min_lod & 0xF) << (4 * (region & 0x7))
    return words


def clamp(lod, min_lod):
    return max(lod, (min_lod & 0xF) << 4)


# ------------------------------------------------------------------------------
# Key, bank, set and tag
# ------------------------------------------------------------------------------

def make_key(handle, layer, lod_int, tile_y, tile_x):
    return ((handle & 0xFFF) << 29) | ((layer & 0x1FF) << 20) | ((lod_int & 0xF) << 16) \
        | ((tile_y & 0xFF) << 8) | (tile_x & 0xFF)


def tile_key(quad, tap, lod, config):
    """Return (key, tail) for one lookup at the given 4.4 LOD."""
    lod_int = lod >> 4
    if lod_int >= quad.tail_lod:
        return make_key(quad.handle, tap.layer, quad.tail_lod, 0, 0), True
    tile_x = ((tap.u >> lod_int) >> config.width_log2(quad.format)) & 0xFF
    tile_y = ((tap.v >> lod_int) >> config.height_log2(quad.format)) & 0xFF
    return make_key(quad.handle, tap.layer, lod_int, tile_y, tile_x), False


def key_fields(key):
    return {"tile_x": bits(key, 7, 0),
            "tile_y": bits(key, 15, 8),
            "lod":    bits(key, 19, 16),
            "layer":  bits(key, 28, 20),
            "handle": bits(key, 40, 29)}


def bank_of(key, banks=8):
    tile_x = bits(key, 7, 0)
    tile_y = bits(key, 15, 8)
    if banks == 8:
        return ((bits(tile_x, 1, 1) ^ bits(tile_y, 1, 1)) << 2) | (bits(tile_y, 0, 0) << 1) | bits(tile_x, 0, 0)
    if banks == 4:
        return (bits(tile_y, 0, 0) << 1) | bits(tile_x, 0, 0)
    raise ValueError("bank count must be 4 or 8")


def set_of(key):
    fields = key_fields(key)
    unmixed = (bits(fields["tile_y"], 4, 2) << 5) | (bits(fields["tile_x"], 4, 2) << 2) | bits(fields["lod"], 1, 0)
    return unmixed ^ (fields["handle"] & 0xFF)


def tag_of(key):
    fields = key_fields(key)
    tag = bits(fields["tile_x"], 1, 1)
    tag |= bits(fields["tile_x"], 7, 5) << 1
    tag |= bits(fields["tile_y"], 1, 1) << 4
    tag |= bits(fields["tile_y"], 7, 5) << 5
    tag |= bits(fields["lod"], 3, 2) << 8
    tag |= fields["layer"] << 10
    tag |= fields["handle"] << 19
    return tag


def key_from(bank, set_index, tag):
    """Rebuild the key from the bank, set and tag (eight or four banks)."""
    handle = bits(tag, 30, 19)
    layer = bits(tag, 18, 10)
    unmixed = set_index ^ (handle & 0xFF)
    tile_x = (bits(tag, 3, 1) << 5) | (bits(unmixed, 4, 2) << 2) | (bits(tag, 0, 0) << 1) | bits(bank, 0, 0)
    tile_y = (bits(tag, 7, 5) << 5) | (bits(unmixed, 7, 5) << 2) | (bits(tag, 4, 4) << 1) | bits(bank, 1, 1)
    lod_int = (bits(tag, 9, 8) << 2) | bits(unmixed, 1, 0)
    return make_key(handle, layer, lod_int, tile_y, tile_x)


def tag_entry(tag, valid=True):
    return (int(valid) << 31) | (tag & 0x7FFFFFFF)


# ------------------------------------------------------------------------------
# Passes and hit latency
# ------------------------------------------------------------------------------

def pass_plan(keys, banks=8):
    """Return each lane's (leader lane, pass number) for one work item."""
    plan = []
    for lane, key in enumerate(keys):
        leader = keys.index(key)
        leaders_before = [other for other in range(leader)
                          if keys.index(keys[other]) == other and bank_of(keys[other], banks) == bank_of(key, banks)]
        plan.append((leader, len(leaders_before)))
    return plan


def hit_latency(keys, banks=8):
    passes = 1 + max(number for _, number in pass_plan(keys, banks))
    return HIT_LATENCY_ONE_PASS + passes - 1


# ------------------------------------------------------------------------------
# Lane and quad results
# ------------------------------------------------------------------------------

def translate(page_table, key):
    entry = page_table(key) if callable(page_table) else page_table[key]
    return bool(entry["resident"]), entry["tile"] & 0xFFFFFFF


def resolve_lane(quad, tap, min_lod_map, page_table, config):
    lod = clamp(tap.lod, min_lod_map[region_index(quad.handle, tap)])
    reissues = 0

    # Reissue loop
    while True:
        key, tail = tile_key(quad, tap, lod, config)
        resident, tile = translate(page_table, key)

        if tail:
            if resident:
                return LaneResult(tile, lod, STATUS_TAIL, reissues)
            return LaneResult(0, lod, STATUS_FAULT, reissues)

        if resident:
            status = STATUS_COARSER if reissues else STATUS_RESIDENT
            return LaneResult(tile, lod, status, reissues)

        if reissues == config.reissue_limit:
            return LaneResult(0, lod, STATUS_NONRESIDENT, reissues)

        lod = ((lod >> 4) + 1) << 4
        reissues += 1


def resolve_quad(quad, min_lod_map, page_table, config):
    return [resolve_lane(quad, tap, min_lod_map, page_table, config) for tap in quad.taps]


# ------------------------------------------------------------------------------
# Ring registers and configuration handshakes
# ------------------------------------------------------------------------------

def copy_config(config):
    return Config(shapes=list(config.shapes), reissue_limit=config.reissue_limit)


class RingRegisters:
    """Ring register sets, STATUS and the core's copy, one method per event."""

    def __init__(self):
        self.working = Config()
        self.committed = Config()
        self.core = Config()
        self.core_loaded = False
        self.core_in_reset = False
        self.commit_pending = False
        self.snapshot_pending = False
        self.readback_pending = False
        self.lost = False
        self.counts = [0] * 8
        self.fault_seen = False
        self.clear_request = False
        self.clear_held = False

    def status(self):
        value = 0
        if self.commit_pending and not self.readback_pending:
            value |= RING_COMMIT_PENDING
        if self.snapshot_pending:
            value |= RING_SNAPSHOT_PENDING
        if self.readback_pending:
            value |= RING_READBACK_PENDING
        if self.lost:
            value |= RING_CONFIG_LOST
        if self.fault_seen:
            value |= RING_TAIL_FAULT
        return value

    def read(self, address):
        if address < 0x10:
            return self.working.shapes[address]
        if address == ADDRESS_REISSUE_LIMIT:
            return self.working.reissue_limit
        if address == ADDRESS_STATUS:
            return self.status()
        if ADDRESS_COUNT <= address < ADDRESS_COUNT + 32:
            offset = address - ADDRESS_COUNT
            return bits(self.counts[offset >> 2], 8 * (offset & 3) + 7, 8 * (offset & 3))
        return 0

    def write(self, address, value):
        if address < 0x10 or address == ADDRESS_REISSUE_LIMIT:
            if self.readback_pending:
                self.lost = True
            elif address < 0x10:
                self.working.shapes[address] = value & 0xFF
            else:
                self.working.reissue_limit = value & 0x7
            return
        if address != ADDRESS_CONTROL:
            return

        # Commit, snapshot and clear act at one edge; a refused commit wins over a clear
        refused = bool(value & CONTROL_COMMIT) and self.readback_pending
        if refused:
            self.lost = True
        elif value & CONTROL_CLEAR:
            self.lost = False
        if value & CONTROL_COMMIT and not refused and not self.commit_pending:
            self.committed = copy_config(self.working)
            self.commit_pending = True
        if value & CONTROL_SNAPSHOT:
            self.snapshot_pending = True

        # A clear written while a request is out is held, and merges with later ones
        if value & CONTROL_CLEAR_FAULT:
            if self.clear_request:
                self.clear_held = True
            else:
                self.clear_request = True

    def ring_reset(self):
        """ring_rst_n asserted: the copy request falls, the read-back is due.

        A clear request that has risen is still served once; a held clear is dropped.
        """
        self.clear_held = False
        self.readback_pending = True
        self.snapshot_pending = False
        self.counts = [0] * 8
        self.working = Config()
        self.committed = Config()

    def readback(self):
        """The core's answer lands, whether the core runs or is held in reset."""
        self.working = copy_config(self.core)
        self.committed = copy_config(self.core)
        self.lost = self.core_loaded and (self.lost or self.commit_pending)
        self.commit_pending = False
        self.readback_pending = False

    def core_reset(self):
        self.core = Config()
        self.core_loaded = False
        self.core_in_reset = True
        self.fault_seen = False

    def result(self, lanes):
        """A result transfers: a fault lane sets the tail fault flag."""
        if any(lane.status == STATUS_FAULT for lane in lanes):
            self.fault_seen = True

    def clear_edge(self):
        """The core takes the clear request at one edge; a result at that edge follows it.

        A core in reset acknowledges the request without a clear. The handshake then
        ends and a held clear is sent.
        """
        if not self.clear_request:
            return False
        if not self.core_in_reset:
            self.fault_seen = False
        self.clear_request = self.clear_held
        self.clear_held = False
        return True

    def core_release(self):
        self.core_in_reset = False

    def core_copy(self):
        """The core takes the committed set: a commit once drained, or its load after reset."""
        if self.core_in_reset or self.readback_pending:
            return False
        if not (self.commit_pending or not self.core_loaded):
            return False
        self.core = copy_config(self.committed)
        self.core_loaded = True
        self.commit_pending = False
        return True


# ------------------------------------------------------------------------------
# Ring node
# ------------------------------------------------------------------------------

BYTE_HEADER  = 0
BYTE_ADDRESS = 1
BYTE_DATA    = 2
BYTE_WAIT    = 3


class RingNode:
    """Frame position of one node, one call per ring_clk edge."""

    def __init__(self, registers):
        self.registers = registers
        self.byte_index = BYTE_WAIT
        self.local = False
        self.write = False
        self.address = 0

    def reset_edge(self, valid):
        """An edge in ring reset: nothing leaves, and only a gap is noted."""
        self.byte_index = BYTE_WAIT if valid else BYTE_HEADER
        return None

    def edge(self, valid, data):
        """Take one input byte; return the byte that leaves one edge later, or None."""
        if not valid:
            self.byte_index = BYTE_HEADER
            return None
        if self.byte_index == BYTE_WAIT:
            return None

        if self.byte_index == BYTE_HEADER:
            done = bool(data & 0x80)
            hops = data & 0x7F
            self.local = not done and hops == 0
            self.byte_index = BYTE_ADDRESS
            if done:
                return data
            return hops - 1 if hops else 0x80

        if self.byte_index == BYTE_ADDRESS:
            self.write = bool(data & 0x80)
            self.address = data & 0x7F
            self.byte_index = BYTE_DATA
            return data

        self.byte_index = BYTE_HEADER
        if not self.local:
            return data
        if self.write:
            self.registers.write(self.address, data)
            return data
        return self.registers.read(self.address)


def ring_chain(nodes, stream, reset_edges=()):
    """Pass a stream of (valid, data) edges through a chain of nodes.

    The first node is in reset at the edges listed in reset_edges. Returns what
    leaves the last node, one entry per edge, None where ring_out_valid is low.
    """
    edges = list(stream)
    for position, node in enumerate(nodes):
        leaving = []
        for index, (valid, data) in enumerate(edges):
            if position == 0 and index in reset_edges:
                leaving.append(node.reset_edge(valid))
            else:
                leaving.append(node.edge(valid, data))
        edges = [(byte is not None, byte if byte is not None else 0) for byte in leaving]
    return [data if valid else None for valid, data in edges]


def first_keys(quad, min_lod_map, config):
    keys = []
    for tap in quad.taps:
        lod = clamp(tap.lod, min_lod_map[region_index(quad.handle, tap)])
        keys.append(tile_key(quad, tap, lod, config)[0])
    return keys


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append(f"{name}: got {got!r}, expected {expected!r}")

    config = Config()
    config.shapes[2] = 0x88
    zero_map = reset_map()

    # Tile column at u = 300
    # 300 = 2 * 128 + 44, so a 128-texel shape keys tile 2; 300 = 1 * 256 + 44 keys tile 1.
    quad_128 = Quad([Tap(300, 0, 0, 0x00)] * 4, handle=0, format=0, tail_lod=15)
    quad_256 = Quad([Tap(300, 0, 0, 0x00)] * 4, handle=0, format=2, tail_lod=15)
    check("tile_x, 128 texels", key_fields(tile_key(quad_128, quad_128.taps[0], 0, config)[0])["tile_x"], 2)
    check("tile_x, 256 texels", key_fields(tile_key(quad_256, quad_256.taps[0], 0, config)[0])["tile_x"], 1)

    # Tile corner footprint
    # Texels 127 and 128 lie in tiles 0 and 1 on each axis. Banks {x1^y1, y0, x0}:
    # (0,0) -> 0, (1,0) -> 1, (0,1) -> 2, (1,1) -> 3, four banks and one pass.
    corner = Quad([Tap(127, 127, 0, 0), Tap(128, 127, 0, 0), Tap(127, 128, 0, 0), Tap(128, 128, 0, 0)],
                  handle=0, format=0, tail_lod=15)
    corner_keys = first_keys(corner, zero_map, config)
    check("corner banks", [bank_of(key) for key in corner_keys], [0, 1, 2, 3])
    check("corner banks, four", [bank_of(key, 4) for key in corner_keys], [0, 1, 2, 3])
    check("corner latency", hit_latency(corner_keys), 10)

    # Four tiles in one bank
    # Tile columns 0, 4, 8 and 12 have x1 = x0 = 0 on row 0, so all go to bank 0 in four passes.
    column = Quad([Tap(0, 0, 0, 0), Tap(512, 0, 0, 0), Tap(1024, 0, 0, 0), Tap(1536, 0, 0, 0)],
                  handle=0, format=0, tail_lod=15)
    column_keys = first_keys(column, zero_map, config)
    check("conflict passes", pass_plan(column_keys), [(0, 0), (1, 1), (2, 2), (3, 3)])
    check("conflict latency", hit_latency(column_keys), 13)

    # Key, bank, set and tag
    # u = 4964 and v = 9479 at LOD 1 with 128-texel tiles: 4964 >> 8 = 19, 9479 >> 8 = 37.
    # x = 19 = 0b00010011, y = 37 = 0b00100101, handle 0x0A5, layer 3.
    # key = 0xA5 << 29 | 3 << 20 | 1 << 16 | 37 << 8 | 19 = 0x14A0312513.
    # bank = {1 ^ 0, 1, 1} = 7.  set = {y[4:2] 001, x[4:2] 100, lod 01} ^ 0xA5 = 0x31 ^ 0xA5 = 0x94.
    # tag = x1 1 | x[7:5] 0 | y1 0 | y[7:5] 1 << 5 | lod[3:2] 0 | 3 << 10 | 0xA5 << 19 = 0x5280C21.
    tap = Tap(4964, 9479, 3, 0x18)
    deep = Quad([tap] * 4, handle=0x0A5, format=0, tail_lod=4)
    key, tail = tile_key(deep, tap, 0x18, config)
    check("key", (key, tail), (0x14A0312513, False))
    check("bank", bank_of(key), 7)
    check("set", set_of(key), 0x94)
    check("tag", tag_of(key), 0x5280C21)
    check("tag entry", tag_entry(tag_of(key)), 0x85280C21)
    check("key from bank, set, tag", key_from(bank_of(key), set_of(key), tag_of(key)), key)
    check("key from four banks", key_from(bank_of(key, 4), set_of(key), tag_of(key)), key)

    # Region index
    # handle[2:0] ^ layer[2:0] = 5 ^ 3 = 6, v[13:10] = 9, u[13:10] = 4: region 0x694 = 1684,
    # word 210, entry 4.
    region = region_index(0x0A5, tap)
    check("region", (region, region >> 3, region & 7), (1684, 210, 4))

    # Reissue loop on one quad
    # Lanes 0 and 1 share key 0x14A0312513; the map entry 1684 holds minimum LOD 1, so lane 1's
    # LOD 0.5 (0x08) is clamped to 0x10 and lane 0's 1.5 (0x18) stands.
    # Lane 2 at (300, 0), LOD 0, handle 0xA5, layer 0: tile (2,0) at LOD 0 and tile (1,0) at
    # LOD 1 are nonresident, tile (0,0) at LOD 2 holds 0x777, so status 1, LOD 0x20, two reissues.
    # Lane 3 at (300, 0), LOD 3.0: tile (0,0) at LOD 3 is nonresident, LOD 4 reaches tail_lod 4,
    # the tail tile holds 0xFFFFFF, so status 2, LOD 0x40, one reissue.
    lod_map = [0] * REGIONS
    lod_map[1684] = 1
    page_table = {
        0x14A0312513: {"resident": True,  "tile": 0x0ABCDEF},
        0x14A0000002: {"resident": False, "tile": 0},
        0x14A0010001: {"resident": False, "tile": 0},
        0x14A0020000: {"resident": True,  "tile": 0x0000777},
        0x14A0030000: {"resident": False, "tile": 0},
        0x14A0040000: {"resident": True,  "tile": 0x0FFFFFF},
    }
    mixed = Quad([Tap(4964, 9479, 3, 0x18), Tap(4964, 9479, 3, 0x08), Tap(300, 0, 0, 0x00), Tap(300, 0, 0, 0x30)],
                 handle=0x0A5, format=0, tail_lod=4)
    check("quad results", resolve_quad(mixed, lod_map, page_table, config),
          [LaneResult(0x0ABCDEF, 0x18, STATUS_RESIDENT, 0),
           LaneResult(0x0ABCDEF, 0x10, STATUS_RESIDENT, 0),
           LaneResult(0x0000777, 0x20, STATUS_COARSER, 2),
           LaneResult(0x0FFFFFF, 0x40, STATUS_TAIL, 1)])
    check("shared lookup", pass_plan(first_keys(mixed, lod_map, config))[1], (0, 0))

    # Reissue limit and fault
    # With limit 1, lane 2 stops after one reissue at tile (1,0), LOD 0x10: nonresident, tile 0.
    # A nonresident tail tile is a fault with tile 0.
    limited = Config(shapes=list(config.shapes), reissue_limit=1)
    check("limit reached", resolve_lane(mixed, mixed.taps[2], lod_map, page_table, limited),
          LaneResult(0, 0x10, STATUS_NONRESIDENT, 1))
    faulty = dict(page_table)
    faulty[0x14A0040000] = {"resident": False, "tile": 0x0FFFFFF}
    check("tail fault", resolve_lane(mixed, mixed.taps[3], lod_map, faulty, config),
          LaneResult(0, 0x40, STATUS_FAULT, 1))

    # Port packing
    # Lane 0 result: 0x1234567 | 0x20 << 28 | 1 << 36 | 1 << 39 = 0x9201234567.
    # Tap 1's LOD sits at bits 89:82 and the handle at 191:180.
    check("result lane", pack_result([LaneResult(0x1234567, 0x20, STATUS_COARSER, 1)]), 0x9201234567)
    request = pack_request(mixed)
    check("request tap 1 lod", bits(request, 89, 82), 0x08)
    check("request handle", bits(request, 191, 180), 0x0A5)
    check("request round trip", unpack_request(request), mixed)
    results = resolve_quad(mixed, lod_map, page_table, config)
    check("result round trip", unpack_result(pack_result(results)), results)
    check("region write", pack_fill(OPCODE_REGION_WRITE, address=210, data=0x10000), (5 << 124) | (0x10000 << 8) | 210)
    check("map word", map_words(lod_map)[210], 0x10000)

    # Map after reset
    # Every word is zero, so lane 1's LOD 0.5 (0x08) in region 1684 is not clamped and keys
    # LOD 0: 4964 >> 7 = 38 = 0x26, 9479 >> 7 = 74 = 0x4A, key 0x14A0300000 | 0x4A26.
    check("reset map words", set(map_words(reset_map())), {0})
    check("reset map key", first_keys(mixed, reset_map(), config)[1], 0x14A0304A26)

    # Miss port
    # A miss keeps bit 63 low: key 0x14A0312513 is sent as is.
    # Completion 0x1234: bit 63 and number 0x1234 give 0x8000000000001234.
    # Change 65,537 since reset wraps to number 1, sent as 0x8000000000000001.
    check("miss word", pack_miss(0x14A0312513), 0x14A0312513)
    check("miss unpack", unpack_miss_port(pack_miss(0x14A0312513)), (MISS_KIND, 0x14A0312513))
    check("completion word", pack_completion(0x1234), 0x8000000000001234)
    check("completion unpack", unpack_miss_port(0x8000000000001234), (COMPLETION_KIND, 0x1234))
    check("change number wrap", pack_completion(change_number(65537)), 0x8000000000000001)

    # Bring-up order, both resets low
    # ring_rst_n is released first and the read-back is answered by the core in reset. The
    # writes and the commit then stand, and the load after rst_n takes them: SHAPE[1] = 0x88
    # gives 256-texel tiles, so a format-1 tap at u = 300 keys tile column 1.
    ring = RingRegisters()
    ring.core_reset()
    ring.ring_reset()
    ring.readback()
    check("bring-up status after the read-back", ring.status(), 0x00)
    ring.write(0x01, 0x88)
    ring.write(ADDRESS_REISSUE_LIMIT, 5)
    ring.write(ADDRESS_CONTROL, CONTROL_COMMIT)
    check("bring-up status, core in reset", ring.status(), RING_COMMIT_PENDING)
    check("bring-up copy held by the reset", ring.core_copy(), False)
    ring.core_release()
    check("bring-up load", ring.core_copy(), True)
    check("bring-up status after the load", ring.status(), 0x00)
    check("bring-up core limit", ring.core.reissue_limit, 5)
    check("bring-up SHAPE[1]", ring.read(0x01), 0x88)
    quad_format_1 = Quad([Tap(300, 0, 0, 0x00)] * 4, handle=0, format=1, tail_lod=15)
    check("bring-up tile_x", key_fields(tile_key(quad_format_1, quad_format_1.taps[0], 0, ring.core)[0])["tile_x"], 1)

    # Commit cancelled by a ring reset alone
    # The commit waits behind a stall; the reset cancels it and the read-back reports it.
    ring.write(0x02, 0x66)
    ring.write(ADDRESS_CONTROL, CONTROL_COMMIT)
    ring.ring_reset()
    check("cancelled commit, pending read-back", ring.status(), RING_READBACK_PENDING)
    ring.readback()
    check("cancelled commit status", ring.status(), RING_CONFIG_LOST)
    check("cancelled commit SHAPE[2]", ring.read(0x02), SHAPE_RESET)
    check("cancelled commit SHAPE[1]", ring.read(0x01), 0x88)
    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR)
    check("status after CLEAR", ring.status(), 0x00)

    # Writes before the read-back has landed are refused and reported
    ring.ring_reset()
    ring.write(0x03, 0x55)
    ring.write(ADDRESS_CONTROL, CONTROL_COMMIT | CONTROL_CLEAR)
    ring.readback()
    check("refused write status", ring.status(), RING_CONFIG_LOST)
    check("refused write SHAPE[3]", ring.read(0x03), SHAPE_RESET)

    # A commit and a CLEAR in one write
    ring.write(0x03, 0x55)
    ring.write(ADDRESS_CONTROL, CONTROL_COMMIT | CONTROL_CLEAR)
    check("commit with CLEAR", ring.status(), RING_COMMIT_PENDING)
    ring.core_copy()

    # Both resets clear the lost bit
    ring.write(ADDRESS_CONTROL, CONTROL_COMMIT)
    ring.ring_reset()
    ring.readback()
    check("lost bit before both resets", ring.status(), RING_CONFIG_LOST)
    ring.core_reset()
    ring.ring_reset()
    ring.readback()
    check("status after both resets", ring.status(), 0x00)
    check("SHAPE[3] after both resets", ring.read(0x03), SHAPE_RESET)

    # Tail fault flag
    # A fault lane sets STATUS bit 4, CLEAR (bit 2) leaves it and CLEAR_FAULT (bit 3) leaves
    # bit 3. A result at or after the clear edge sets it again, a clear written while the
    # request is out is held and served once, a ring reset drops a held clear but serves the
    # request, and rst_n clears the flag.
    fault_lanes = [LaneResult(0, 0x20, STATUS_FAULT, 0)] + [LaneResult(0x1, 0, STATUS_RESIDENT, 0)] * 3
    plain_lanes = [LaneResult(0x1, 0, STATUS_RESIDENT, 0)] * 4
    ring = RingRegisters()
    ring.core_copy()
    ring.result(plain_lanes)
    check("no fault", ring.status(), 0x00)
    ring.result(fault_lanes)
    check("fault sets bit 4", ring.status(), RING_TAIL_FAULT)
    ring.ring_reset()
    ring.write(0x03, 0x55)
    ring.readback()
    check("bit 3 and bit 4", ring.status(), RING_CONFIG_LOST | RING_TAIL_FAULT)
    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR)
    check("CLEAR alone", ring.status(), RING_TAIL_FAULT)
    check("no clear edge without a request", ring.clear_edge(), False)
    ring.ring_reset()
    ring.write(0x03, 0x55)
    ring.readback()
    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR_FAULT)
    check("CLEAR_FAULT before its clear edge", ring.status(), RING_CONFIG_LOST | RING_TAIL_FAULT)
    ring.clear_edge()
    check("CLEAR_FAULT alone", ring.status(), RING_CONFIG_LOST)
    ring.result(fault_lanes)
    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR | CONTROL_CLEAR_FAULT)
    ring.clear_edge()
    check("CLEAR and CLEAR_FAULT", ring.status(), 0x00)
    ring.write(ADDRESS_CONTROL, 0xF0)
    ring.result(fault_lanes)
    ring.write(ADDRESS_CONTROL, 0xF0)
    check("CONTROL bits 7:4", (ring.clear_edge(), ring.status()), (False, RING_TAIL_FAULT))

    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR_FAULT)
    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR_FAULT)
    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR_FAULT)
    ring.clear_edge()
    ring.result(fault_lanes)
    check("fault after the first clear edge", ring.status(), RING_TAIL_FAULT)
    check("held clears served once", (ring.clear_edge(), ring.status()), (True, 0x00))
    ring.result(fault_lanes)
    check("no third clear edge", (ring.clear_edge(), ring.status()), (False, RING_TAIL_FAULT))

    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR_FAULT)
    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR_FAULT)
    ring.ring_reset()
    ring.readback()
    check("request served after ring_rst_n", ring.clear_edge(), True)
    ring.result(fault_lanes)
    check("held clear dropped by ring_rst_n", (ring.clear_edge(), ring.status()), (False, RING_TAIL_FAULT))

    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR_FAULT)
    ring.core_reset()
    check("rst_n clears the flag", ring.status() & RING_TAIL_FAULT, 0)
    check("request acknowledged in reset", ring.clear_edge(), True)
    ring.core_release()
    ring.result(fault_lanes)
    check("no clear edge after rst_n", (ring.clear_edge(), ring.status() & RING_TAIL_FAULT), (False, RING_TAIL_FAULT))

    # Stream through a ring reset
    # F = {05, 83, 02} and G = {80, 12, 34} back to back, the node in reset for F's first two
    # bytes. Taken as a header, 02 would reach the node two hops on as hops 0, and G's 12 would
    # write its register 0. The node waits for the gap, so nothing leaves before frame H, a
    # write of 5A to SHAPE[1] of the node two hops on.
    nodes = [RingNode(RingRegisters()) for _ in range(3)]
    stream = [(True, 0x05), (True, 0x83), (True, 0x02), (True, 0x80), (True, 0x12), (True, 0x34),
              (False, 0x00), (True, 0x02), (True, 0x81), (True, 0x5A), (False, 0x00)]
    leaving = ring_chain(nodes, stream, reset_edges=(0, 1))
    check("stream left before the gap", leaving[:7], [None] * 7)
    check("frame after the gap", leaving[7:10], [0x80, 0x81, 0x5A])
    check("register 0 downstream", nodes[2].registers.read(0x00), SHAPE_RESET)
    check("register 1 downstream", nodes[2].registers.read(0x01), 0x5A)

    # A frame after a gap at the last reset edge is taken at the first edge out of reset
    node = RingNode(RingRegisters())
    leaving = ring_chain([node], [(False, 0x00), (True, 0x00), (True, 0x02), (True, 0x00)], reset_edges=(0,))
    check("read after a gap at the reset edge", leaving, [None, 0x80, 0x02, SHAPE_RESET])

    for line in failures:
        print("FAIL " + line)
    print(f"{'SELF-TEST FAIL' if failures else 'SELF-TEST PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()
    if options.self_test:
        return self_test()
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
