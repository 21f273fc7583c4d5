"""Host-side packet builders, geometry mapping and kernel tables."""

import math
from dataclasses import dataclass

from scv_model import (AZIMUTH_KERNEL, BEAMS, ELEVATION_KERNEL, GEOMETRY, PHASES,
                       PLANE, PLL_SETTINGS, RANGE_KERNEL, SAMPLES, STATUS, Geometry)

MASK64 = (1 << 64) - 1

# gain of the 16-iteration CORDIC, divided out of the range mapping
CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(16))


# Packets

def packet(kind, header_fields, words):
    header = kind << 60 | header_fields
    beats = [(header, False)] + [(word & MASK64, False) for word in words]
    beats[-1] = (beats[-1][0], True)
    return beats


def plane_words(plane):
    words = []
    for beam in range(BEAMS):
        for octet in range(SAMPLES // 8):
            word = 0
            for lane in range(8):
                word |= plane[beam][8 * octet + lane] << (8 * lane)
            words.append(word)
    return words


def plane_packet(index, plane, volume_start=False, reserved=0):
    return packet(PLANE, reserved | int(volume_start) << 8 | index, plane_words(plane))


def signed_field(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


def geometry_words(geometry):
    for name in ("nx", "ny", "nz"):
        if not 1 <= getattr(geometry, name) <= 256:
            raise ValueError(f"{name} = {getattr(geometry, name)} is outside 1..256")
    if not 1 <= geometry.planes <= 64:
        raise ValueError(f"plane count {geometry.planes} is outside 1..64")
    for name in ("el_scale", "az_scale", "rg_scale"):
        if not 0 <= getattr(geometry, name) < 1 << 18:
            raise ValueError(f"{name} = {getattr(geometry, name)} does not fit 18 bits")

    def axis(origin, step):
        return signed_field(origin, 20) | signed_field(step, 20) << 32

    def mapping(scale, offset):
        return scale | signed_field(offset, 32) << 32

    sizes = ((geometry.nx - 1) | (geometry.ny - 1) << 8 | (geometry.nz - 1) << 16
             | (geometry.planes - 1) << 24)
    return [
        sizes,
        axis(geometry.x0, geometry.dx),
        axis(geometry.y0, geometry.dy),
        axis(geometry.z0, geometry.dz),
        mapping(geometry.el_scale, geometry.el_offset),
        mapping(geometry.az_scale, geometry.az_offset),
        mapping(geometry.rg_scale, geometry.rg_offset),
    ]


def geometry_packet(geometry, reserved=None):
    words = geometry_words(geometry)
    if reserved is not None:
        words = [word | extra for word, extra in zip(words, reserved)]
    return packet(GEOMETRY, 0, words)


def kernel_words(table, reserved=0):
    words = []
    for taps in table:
        word = 0
        for i, tap in enumerate(taps):
            word |= signed_field(tap, 12) << (12 * i)
        words.append(word | reserved << 48)
    return words


def kernel_packet(kind, table, reserved=0):
    return packet(kind, 0, kernel_words(table, reserved))


def kernel_packets(range_table, azimuth_table, elevation_table):
    return (kernel_packet(RANGE_KERNEL, range_table)
            + kernel_packet(AZIMUTH_KERNEL, azimuth_table)
            + kernel_packet(ELEVATION_KERNEL, elevation_table))


def pll_packet(fb_div, ref_div, out_div):
    return packet(PLL_SETTINGS, 0, [fb_div | ref_div << 8 | out_div << 12])


def status_packet(words=()):
    return packet(STATUS, 0, list(words))


# Kernel tables

def sinc(x):
    if x == 0:
        return 1.0
    return math.sin(math.pi * x) / (math.pi * x)


def lanczos_table(cutoff=1.0, scale=1024):
    """Lanczos-2 taps for every phase, each phase summing to scale.

    A cutoff below one narrows the pass band for a smoother result.
    """
    table = []
    for phase in range(PHASES):
        fraction = phase / PHASES
        weights = []
        for tap in range(4):
            distance = fraction + 1 - tap
            weights.append(sinc(cutoff * distance) * sinc(distance / 2)
                           if abs(distance) < 2 else 0.0)
        total = sum(weights)
        taps = [math.floor(w / total * scale + 0.5) for w in weights]
        largest = max(range(4), key=lambda i: taps[i])
        taps[largest] += scale - sum(taps)
        table.append(tuple(taps))
    return table


def linear_table(scale=1024):
    return [(0, scale - scale * phase // PHASES, scale * phase // PHASES, 0)
            for phase in range(PHASES)]


# Geometry from a physical description

@dataclass(frozen=True)
class Scan:
    """Acquisition grid, lengths in mm and angles in degrees."""
    sample_spacing: float
    first_sample: float
    first_beam: float
    beam_step: float
    first_plane: float
    plane_step: float
    planes: int


@dataclass(frozen=True)
class Grid:
    """Output grid, lengths in mm."""
    size: tuple
    origin: tuple
    step: tuple


def angle_mapping(first, step):
    # Half an output LSB goes into the offset so that the shift rounds.
    step_radians = math.radians(step)
    scale = round(128 / step_radians)
    offset = round(-math.radians(first) / step_radians * 128 * 65536) + 32768
    return scale, offset


def geometry_for(scan, grid):
    def units(length):
        return round(length / scan.sample_spacing * 256)

    el_scale, el_offset = angle_mapping(scan.first_plane, scan.plane_step)
    az_scale, az_offset = angle_mapping(scan.first_beam, scan.beam_step)
    rg_scale = round(65536 / (2 * CORDIC_GAIN))
    rg_offset = round(-scan.first_sample / scan.sample_spacing * 128 * 65536) + 32768
    nx, ny, nz = grid.size
    x0, y0, z0 = (units(v) for v in grid.origin)
    dx, dy, dz = (units(v) for v in grid.step)
    geometry = Geometry(
        nx=nx, ny=ny, nz=nz, planes=scan.planes,
        x0=x0, dx=dx, y0=y0, dy=dy, z0=z0, dz=dz,
        el_scale=el_scale, el_offset=el_offset,
        az_scale=az_scale, az_offset=az_offset,
        rg_scale=rg_scale, rg_offset=rg_offset,
    )
    if min(z0, z0 + (nz - 1) * dz) <= 0:
        raise ValueError("every z of the grid must lie in front of the probe")
    geometry_words(geometry)
    return geometry


# Recovery after a fabric reset (specification, Status)

# Beats that a fabric reset may cut or empty: the 16 input FIFO words and the
# parser's word register
RESET_WINDOW_BEATS = 17


def packet_kind(packet_beats):
    return packet_beats[0][0] >> 60 & 0xF


def restart_point(packets, accepted):
    """Index of the packet from which the host sends again.

    packets are the host's packets in stream order, each a list of beats, and
    accepted is the number of their beats that the port took before
    s_axis_aresetn fell. Every packet with a beat among the last
    RESET_WINDOW_BEATS of them, or with a beat not taken, is sent again. The
    oldest of these moves back to the start of the volume whose span holds
    it: from its start through its plane E-1, or up to the next volume start.
    """
    first_beat = max(accepted - RESET_WINDOW_BEATS, 0)
    beat = 0
    oldest = None
    for index, beats in enumerate(packets):
        if beat + len(beats) > first_beat:
            oldest = index
            break
        beat += len(beats)
    if oldest is None:
        return len(packets)

    pending_planes = 1
    volume_start = None
    volume_planes = 1
    for index, beats in enumerate(packets[:oldest + 1]):
        kind = packet_kind(beats)
        header = beats[0][0]
        if kind == GEOMETRY and len(beats) == 8:
            pending_planes = (beats[1][0] >> 24 & 0x3F) + 1
        if kind == PLANE and header >> 8 & 1:
            volume_start = index
            volume_planes = pending_planes
        if index == oldest:
            return oldest if volume_start is None else volume_start
        if kind == PLANE and volume_start is not None and header & 0x3F == volume_planes - 1:
            volume_start = None
    raise AssertionError("unreachable")


def recovery_packets(packets, accepted, marker):
    """Packets that the host sends after a fabric reset, in order.

    marker is the marker volume: its geometry packet and its plane 0 with the
    volume start bit. Then come the last kernels and geometry sent before the
    restart point and every packet from it on, status packets excepted.
    """
    restart = restart_point(packets, accepted)
    ahead = packets[:restart]
    resent = list(marker)
    for kind in (RANGE_KERNEL, AZIMUTH_KERNEL, ELEVATION_KERNEL):
        tables = [beats for beats in ahead if packet_kind(beats) == kind]
        if tables:
            resent.append(tables[-1])
    geometries = [beats for beats in ahead if packet_kind(beats) == GEOMETRY]
    resent.append(geometries[-1] if geometries else packet(GEOMETRY, 0, [0] * 7))
    resent += [beats for beats in packets[restart:] if packet_kind(beats) != STATUS]
    return restart, resent
