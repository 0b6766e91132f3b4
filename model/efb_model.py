"""Bit-exact reference model of the embedded framebuffer block."""

TILE = 64
SAMPLES = 4
TILE_PIXELS = TILE * TILE

# REGISTER MAP
ID = 0x000
STATUS = 0x004
CONTROL = 0x008
CLEAR_COLOR = 0x010
CLEAR_DEPTH_STENCIL = 0x014
RESOLVE_FORMAT = 0x018
RT_BASE = 0x020
RT_PITCH = 0x024
STATE_BASE = 0x100
STATE_COUNT = 16

ID_VALUE = 0x45464231

# Reset value and writable bits of every read-write register
RW_REGISTERS = {
    CLEAR_COLOR: (0x00000000, 0xFFFFFFFF),
    CLEAR_DEPTH_STENCIL: (0x00FFFFFF, 0xFFFFFFFF),
    RESOLVE_FORMAT: (0x00000000, 0x00000003),
    RT_BASE: (0x00000000, 0xFFFFFF00),
    RT_PITCH: (0x00000000, 0x00FFFF00),
}
for _n in range(STATE_COUNT):
    RW_REGISTERS[STATE_BASE + 8 * _n] = (0x00000000, 0x03FFFFFF)
    RW_REGISTERS[STATE_BASE + 8 * _n + 4] = (0x01E00000, 0x01FFFFFF)

# QUAD WORD
COLOR_LSB = 0
COVERAGE_LSB = 128
DEPTH_LSB = 144
STENCIL_LSB = 528
STATE_LSB = 536
QX_LSB = 540
QY_LSB = 545
MARKER_BIT = 550
TILE_LSB = 551


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def pack_quad(colors, coverage, depths, stencil_ref, state, qx, qy, tile_index):
    word = 0
    for p in range(4):
        word |= (colors[p] & 0xFFFFFFFF) << (COLOR_LSB + 32 * p)
    word |= (coverage & 0xFFFF) << COVERAGE_LSB
    for i in range(16):
        word |= (depths[i] & 0xFFFFFF) << (DEPTH_LSB + 24 * i)
    word |= (stencil_ref & 0xFF) << STENCIL_LSB
    word |= (state & 0xF) << STATE_LSB
    word |= (qx & 0x1F) << QX_LSB
    word |= (qy & 0x1F) << QY_LSB
    word |= (tile_index & 0x1FF) << TILE_LSB
    return word


def pack_marker(tile_index, filler=0):
    """A marker word; filler lands in the fields that a marker ignores."""
    word = filler & ((1 << MARKER_BIT) - 1)
    return word | (1 << MARKER_BIT) | ((tile_index & 0x1FF) << TILE_LSB)


# TILE MEMORY MAPPING
def quad_slice(qx, qy):
    return (qx + qy) % 4


def quad_row(qx, qy):
    return 8 * qy + qx // 4


def pixel_position(qx, qy, p):
    return 2 * qx + p % 2, 2 * qy + p // 2


# PER-SAMPLE RULES
def compare(function, a, b):
    return [False, a < b, a == b, a <= b, a > b, a != b, a >= b, True][function]


def stencil_operation(op, value, reference):
    if op == 0:
        return value
    if op == 1:
        return 0
    if op == 2:
        return reference
    if op == 3:
        return min(value + 1, 255)
    if op == 4:
        return max(value - 1, 0)
    if op == 5:
        return ~value & 0xFF
    if op == 6:
        return (value + 1) & 0xFF
    return (value - 1) & 0xFF


def multiply(a, b):
    t = a * b + 128
    return (t + (t >> 8)) >> 8


def blend_factor(code, source, destination, channel):
    source_alpha = (source >> 24) & 0xFF
    destination_alpha = (destination >> 24) & 0xFF
    source_channel = (source >> (8 * channel)) & 0xFF
    return [0, 255, source_alpha, 255 - source_alpha, destination_alpha,
            255 - destination_alpha, source_channel, 255 - source_channel][code]


def blend(source, destination, state_cb):
    color_source = field(state_cb, 9, 3)
    color_destination = field(state_cb, 12, 3)
    alpha_source = field(state_cb, 15, 3)
    alpha_destination = field(state_cb, 18, 3)
    result = 0
    for channel in range(4):
        if channel == 3:
            fs, fd = alpha_source, alpha_destination
        else:
            fs, fd = color_source, color_destination
        s = (source >> (8 * channel)) & 0xFF
        d = (destination >> (8 * channel)) & 0xFF
        value = multiply(s, blend_factor(fs, source, destination, channel))
        value += multiply(d, blend_factor(fd, source, destination, channel))
        result |= min(255, value) << (8 * channel)
    return result


def sample_update(color, depth, stencil, source, z, reference, state_ds, state_cb):
    """One covered sample; returns the new (color, depth, stencil)."""
    depth_enable = field(state_ds, 0, 1)
    depth_function = field(state_ds, 1, 3)
    depth_write = field(state_ds, 4, 1)
    stencil_enable = field(state_ds, 5, 1)
    stencil_function = field(state_ds, 6, 3)
    fail_op = field(state_ds, 9, 3)
    zfail_op = field(state_ds, 12, 3)
    pass_op = field(state_ds, 15, 3)
    read_mask = field(state_ds, 18, 8)
    write_mask = field(state_cb, 0, 8)
    blend_enable = field(state_cb, 8, 1)
    color_mask = field(state_cb, 21, 4)

    stencil_pass = (not stencil_enable) or compare(
        stencil_function, reference & read_mask, stencil & read_mask)
    depth_pass = (not depth_enable) or compare(depth_function, z, depth)

    new_stencil = stencil
    if stencil_enable:
        if not stencil_pass:
            op = fail_op
        elif not depth_pass:
            op = zfail_op
        else:
            op = pass_op
        new_stencil = (stencil & ~write_mask & 0xFF) | (
            stencil_operation(op, stencil, reference) & write_mask)

    new_depth = depth
    if stencil_pass and depth_pass and depth_enable and depth_write:
        new_depth = z

    new_color = color
    if stencil_pass and depth_pass:
        value = blend(source, color, state_cb) if blend_enable else source
        for channel in range(4):
            if (color_mask >> channel) & 1:
                mask = 0xFF << (8 * channel)
                new_color = (new_color & ~mask) | (value & mask)
    return new_color, new_depth, new_stencil


# RESOLVE
def average(samples, channel):
    return (sum((s >> (8 * channel)) & 0xFF for s in samples) + 2) >> 2


def resolve_pixel(samples, fmt):
    if fmt == 2:
        word = 0
        for channel in range(3):
            total = sum((s >> (8 * channel)) & 0xFF for s in samples)
            word |= (total + (total >> 8)) << (10 * channel)
        return word | ((average(samples, 3) >> 6) << 30)
    red, green, blue, alpha = (average(samples, c) for c in range(4))
    if fmt == 1:
        red, blue = blue, red
    return red | green << 8 | blue << 16 | alpha << 24


def burst_address(base, pitch, tile_index, y):
    tx = tile_index & 0x1F
    ty = (tile_index >> 5) & 0xF
    return (base + (64 * ty + y) * pitch + 256 * tx) & 0xFFFFFFFF


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {address: reset for address, (reset, _) in RW_REGISTERS.items()}

    def write(self, address, data):
        if address in RW_REGISTERS:
            self.values[address] = data & RW_REGISTERS[address][1]

    def read(self, address):
        if address == ID:
            return ID_VALUE
        return self.values.get(address, 0)

    def state(self, index):
        return (self.values[STATE_BASE + 8 * index], self.values[STATE_BASE + 8 * index + 4])


class Tile:
    """Tile memory: per pixel, four samples of color, depth and stencil."""

    def __init__(self, clear_color=0, clear_depth_stencil=0x00FFFFFF):
        self.clear(clear_color, clear_depth_stencil)

    def clear(self, clear_color, clear_depth_stencil):
        self.color = [[clear_color] * SAMPLES for _ in range(TILE_PIXELS)]
        self.depth = [[clear_depth_stencil & 0xFFFFFF] * SAMPLES for _ in range(TILE_PIXELS)]
        self.stencil = [[clear_depth_stencil >> 24 & 0xFF] * SAMPLES for _ in range(TILE_PIXELS)]

    def apply_quad(self, word, registers):
        qx = field(word, QX_LSB, 5)
        qy = field(word, QY_LSB, 5)
        state_ds, state_cb = registers.state(field(word, STATE_LSB, 4))
        reference = field(word, STENCIL_LSB, 8)
        coverage = field(word, COVERAGE_LSB, 16)
        for p in range(4):
            x, y = pixel_position(qx, qy, p)
            pixel = 64 * y + x
            source = field(word, COLOR_LSB + 32 * p, 32)
            for s in range(SAMPLES):
                if not (coverage >> (4 * p + s)) & 1:
                    continue
                z = field(word, DEPTH_LSB + 24 * (4 * p + s), 24)
                self.color[pixel][s], self.depth[pixel][s], self.stencil[pixel][s] = sample_update(
                    self.color[pixel][s], self.depth[pixel][s], self.stencil[pixel][s],
                    source, z, reference, state_ds, state_cb)

    def depth_bounds(self):
        flat = [z for pixel in self.depth for z in pixel]
        return min(flat), max(flat)

    def resolve(self, fmt, base, pitch, tile_index):
        """Returns the bursts as (address, [8 beats]) in write order."""
        bursts = []
        for y in range(TILE):
            beats = []
            for k in range(8):
                beat = 0
                for i in range(8):
                    beat |= resolve_pixel(self.color[64 * y + 8 * k + i], fmt) << (32 * i)
                beats.append(beat)
            bursts.append((burst_address(base, pitch, tile_index, y), beats))
        return bursts


def tile_done_message(depth_min, depth_max, tile_index, error):
    return depth_min | depth_max << 24 | (tile_index & 0x1FF) << 48 | (1 if error else 0) << 57


class Block:
    """Port-level view: registers, tile memory and the tile protocol."""

    def __init__(self):
        self.registers = Registers()
        self.tile = Tile()
        self.bursts = []
        self.messages = []

    def write_register(self, address, data):
        if address == CONTROL and data & 1:
            self.tile.clear(self.registers.read(CLEAR_COLOR),
                            self.registers.read(CLEAR_DEPTH_STENCIL))
        self.registers.write(address, data)

    def quad(self, word):
        self.tile.apply_quad(word, self.registers)

    def end_tile(self, tile_index):
        """Both markers taken: resolve, report and clear with the values held now."""
        regs = self.registers
        self.bursts += self.tile.resolve(regs.read(RESOLVE_FORMAT), regs.read(RT_BASE),
                                         regs.read(RT_PITCH), tile_index)
        depth_min, depth_max = self.tile.depth_bounds()
        self.messages.append(tile_done_message(depth_min, depth_max, tile_index, False))
        self.tile.clear(regs.read(CLEAR_COLOR), regs.read(CLEAR_DEPTH_STENCIL))
