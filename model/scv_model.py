"""Bit-exact reference model of the volume scan converter."""

import math
import sys
from dataclasses import dataclass, field
from typing import NamedTuple

PLANE = 1
GEOMETRY = 2
RANGE_KERNEL = 3
AZIMUTH_KERNEL = 4
ELEVATION_KERNEL = 5
PLL_SETTINGS = 6
STATUS = 7

DATA_BEATS = {
    PLANE: 1024,
    GEOMETRY: 7,
    RANGE_KERNEL: 128,
    AZIMUTH_KERNEL: 128,
    ELEVATION_KERNEL: 128,
    PLL_SETTINGS: 1,
    STATUS: 0,
}
KERNEL_TYPES = (RANGE_KERNEL, AZIMUTH_KERNEL, ELEVATION_KERNEL)

BEAMS = 64
SAMPLES = 128
PHASES = 128
TAPS = 4

CORDIC_ANGLES = [math.floor(math.atan(2.0 ** -i) * 65536 + 0.5) for i in range(16)]
CORDIC_GAIN_INVERSE = 39797

MISSING = "missing"


# Fixed-width arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp16(value):
    return min(max(value, -32768), 32767)


def cordic(x, y):
    x = signed(x, 24)
    y = signed(y, 24)
    angle = 0
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
        x = signed(x, 24)
        y = signed(y, 24)
        angle = signed(angle, 20)
    return x, angle


# Configuration

@dataclass(frozen=True)
class Geometry:
    nx: int = 1
    ny: int = 1
    nz: int = 1
    planes: int = 1
    x0: int = 0
    dx: int = 0
    y0: int = 0
    dy: int = 0
    z0: int = 0
    dz: int = 0
    el_scale: int = 0
    el_offset: int = 0
    az_scale: int = 0
    az_offset: int = 0
    rg_scale: int = 0
    rg_offset: int = 0


def decode_geometry(words):
    sizes, x_axis, y_axis, z_axis, elevation, azimuth, sample_range = words

    def origin_and_step(word):
        return signed(word, 20), signed(word >> 32, 20)

    def scale_and_offset(word):
        return word & 0x3FFFF, signed(word >> 32, 32)

    x0, dx = origin_and_step(x_axis)
    y0, dy = origin_and_step(y_axis)
    z0, dz = origin_and_step(z_axis)
    el_scale, el_offset = scale_and_offset(elevation)
    az_scale, az_offset = scale_and_offset(azimuth)
    rg_scale, rg_offset = scale_and_offset(sample_range)
    return Geometry(
        nx=(sizes & 0xFF) + 1,
        ny=(sizes >> 8 & 0xFF) + 1,
        nz=(sizes >> 16 & 0xFF) + 1,
        planes=(sizes >> 24 & 0x3F) + 1,
        x0=x0, dx=dx, y0=y0, dy=dy, z0=z0, dz=dz,
        el_scale=el_scale, el_offset=el_offset,
        az_scale=az_scale, az_offset=az_offset,
        rg_scale=rg_scale, rg_offset=rg_offset,
    )


def decode_kernel_word(word):
    return tuple(signed(word >> (12 * i), 12) for i in range(TAPS))


def decode_pll_settings(word):
    return word & 0xFF, word >> 8 & 0xF, word >> 12 & 0xF


def decode_plane(words):
    plane = [[0] * SAMPLES for _ in range(BEAMS)]
    for beat, word in enumerate(words):
        beam = beat // 16
        first = 8 * (beat % 16)
        for lane in range(8):
            plane[beam][first + lane] = word >> (8 * lane) & 0xFF
    return plane


# Row planning and traversal

def plan_row(geometry, y, z):
    y_position = signed(geometry.y0 + y * geometry.dy, 20)
    z_position = signed(geometry.z0 + z * geometry.dz, 20)
    magnitude, phi = cordic(z_position, y_position)
    rho = (magnitude * CORDIC_GAIN_INVERSE) >> 16
    pe = clamp16((phi * geometry.el_scale + geometry.el_offset) >> 16)
    return rho, pe


def traverse(ny, nz, planes, cell_of_row):
    next_row = [0] * nz
    for cell in range(planes):
        for z in range(nz):
            while next_row[z] < ny:
                y = next_row[z]
                if cell_of_row(y, z) > cell and cell < planes - 1:
                    break
                yield cell, y, z
                next_row[z] += 1


# Voxel positions and filters

def voxel_position(geometry, rho, x):
    x_position = signed(geometry.x0 + x * geometry.dx, 20)
    radius, theta = cordic(rho, x_position)
    pa = clamp16((theta * geometry.az_scale + geometry.az_offset) >> 16)
    pr = clamp16((radius * geometry.rg_scale + geometry.rg_offset) >> 16)
    return pa, pr


def window(pa, pr):
    return (pa >> 7) - 1, pa & 127, (pr >> 7) - 1, pr & 127


def partial(plane, first_beam, first_sample, range_taps, azimuth_taps):
    total = 0
    for j in range(TAPS):
        beam = first_beam + j
        if not 0 <= beam < BEAMS:
            continue
        samples = plane[beam]
        acc = 0
        for i in range(TAPS):
            sample = first_sample + i
            if 0 <= sample < SAMPLES:
                acc += samples[sample] * range_taps[i]
        total += ((acc + 128) >> 8) * azimuth_taps[j]
    return (total + 512) >> 10


def combine(partials, elevation_taps):
    total = sum(p * k for p, k in zip(partials, elevation_taps))
    return min(max((total + 2048) >> 12, 0), 255)


# Volume

class Voxel(NamedTuple):
    value: int
    y: int
    z: int
    row_end: bool
    vol_end: bool

    def word(self):
        return (self.value | self.y << 8 | self.z << 16
                | int(self.row_end) << 24 | int(self.vol_end) << 25)


@dataclass
class Volume:
    geometry: Geometry
    planes: list = field(init=False)
    last_index: int = -1
    done: bool = False

    def __post_init__(self):
        self.planes = [None] * self.geometry.planes


def kernel_taps(table, phase, name):
    taps = table[phase]
    if taps is None:
        raise ValueError(f"{name} kernel phase {phase} read before it was written")
    return taps


def render_volume(volume, kernels, settled=None):
    geometry = volume.geometry
    plane_count = geometry.planes
    if settled is None:
        settled = plane_count

    rows = {}
    for z in range(geometry.nz):
        for y in range(geometry.ny):
            rows[y, z] = plan_row(geometry, y, z)

    def cell_of_row(y, z):
        return rows[y, z][1] >> 7

    order = list(traverse(geometry.ny, geometry.nz, plane_count, cell_of_row))
    voxels = []
    for number, (cell, y, z) in enumerate(order):
        if min(cell + 2, plane_count - 1) >= settled:
            break
        rho, pe = rows[y, z]
        inside = 0 <= pe >> 7 < plane_count
        fe = max(pe, 128 * cell) - 128 * cell
        planes = [cell - 1 + t for t in range(4)]
        mask = [inside and 0 <= p < plane_count and volume.planes[p] is not MISSING
                for p in planes]
        if inside:
            elevation_taps = kernel_taps(kernels[ELEVATION_KERNEL], fe, "elevation")
        last_row = number == len(order) - 1
        for x in range(geometry.nx):
            value = 0
            if any(mask):
                pa, pr = voxel_position(geometry, rho, x)
                first_beam, fa, first_sample, fr = window(pa, pr)
                range_taps = kernel_taps(kernels[RANGE_KERNEL], fr, "range")
                azimuth_taps = kernel_taps(kernels[AZIMUTH_KERNEL], fa, "azimuth")
                partials = [
                    partial(volume.planes[p], first_beam, first_sample,
                            range_taps, azimuth_taps) if enabled else 0
                    for p, enabled in zip(planes, mask)
                ]
                value = combine(partials, elevation_taps)
            row_end = x == geometry.nx - 1
            voxels.append(Voxel(value, y, z, row_end, row_end and last_row))
    return voxels


# Stream

class ScanConverter:
    def __init__(self):
        self.pending_geometry = Geometry()
        self.pending_pll = None
        self.pll_settings = (9, 1, 1)
        self.kernels = {kind: [None] * PHASES for kind in KERNEL_TYPES}
        self.volume = None
        self.status_error = False
        self.voxels = []
        self.packet = []

    def feed(self, beats):
        for data, last in beats:
            self.packet.append(data)
            if last:
                self.take_packet(self.packet)
                self.packet = []

    def finish(self):
        volume = self.volume
        if volume is not None and not volume.done:
            self.voxels += render_volume(volume, self.kernels, volume.last_index + 1)
            volume.done = True
        return self.voxels, int(self.status_error)

    def take_packet(self, words):
        header, data = words[0], words[1:]
        kind = header >> 60 & 0xF
        if kind == PLANE:
            self.take_plane(header, data)
        elif kind in KERNEL_TYPES:
            self.take_kernel(kind, data)
        elif kind not in DATA_BEATS or len(data) != DATA_BEATS[kind]:
            self.status_error = True
        elif kind == GEOMETRY:
            self.pending_geometry = decode_geometry(data)
        elif kind == PLL_SETTINGS:
            self.pending_pll = decode_pll_settings(data[0])
        elif kind == STATUS:
            self.status_error = False

    def start_volume(self):
        self.close_volume()
        if self.pending_pll is not None:
            self.pll_settings = self.pending_pll
            self.pending_pll = None
        self.volume = Volume(self.pending_geometry)

    def close_volume(self):
        volume = self.volume
        if volume is None or volume.done:
            return
        volume.planes = [MISSING if p is None else p for p in volume.planes]
        volume.last_index = volume.geometry.planes - 1
        self.complete_volume()

    def complete_volume(self):
        self.voxels += render_volume(self.volume, self.kernels)
        self.volume.done = True

    def take_plane(self, header, data):
        index = header & 0x3F
        if header >> 8 & 1:
            self.start_volume()

        volume = self.volume
        if volume is None or index <= volume.last_index or index >= volume.geometry.planes:
            self.status_error = True
            return

        for skipped in range(volume.last_index + 1, index):
            volume.planes[skipped] = MISSING
        if len(data) == DATA_BEATS[PLANE]:
            volume.planes[index] = decode_plane(data)
        else:
            volume.planes[index] = MISSING
            self.status_error = True
        volume.last_index = index

        if index == volume.geometry.planes - 1:
            self.complete_volume()

    def take_kernel(self, kind, data):
        volume = self.volume
        if volume is not None and volume.last_index < volume.geometry.planes - 1:
            self.status_error = True
            return
        table = self.kernels[kind]
        for phase, word in enumerate(data[:PHASES]):
            table[phase] = decode_kernel_word(word)
        if len(data) != DATA_BEATS[kind]:
            self.status_error = True


def run(beats):
    model = ScanConverter()
    model.feed(beats)
    return model.finish()


# Hex files

def read_stream(path):
    beats = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line:
                word = int(line, 16)
                beats.append((word & (1 << 64) - 1, bool(word >> 64)))
    return beats


def main(arguments):
    if len(arguments) != 1:
        print("usage: scv_model.py STREAM.hex", file=sys.stderr)
        return 2
    voxels, status_error = run(read_stream(arguments[0]))
    for voxel in voxels:
        print(f"{voxel.word():07x}")
    print(f"voxels {len(voxels)}, status_error {status_error}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
