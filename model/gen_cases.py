"""Writes the testbench cases of tests/cases from the reference model."""

import argparse
import math
import random
import sys
import time
from dataclasses import replace
from pathlib import Path

from host import (Grid, Scan, geometry_for, geometry_packet, kernel_packet,
                  kernel_packets, lanczos_table, linear_table, packet, plane_packet,
                  pll_packet, recovery_packets, status_packet)
from scv_model import AZIMUTH_KERNEL, BEAMS, ELEVATION_KERNEL, PHASES, RANGE_KERNEL, SAMPLES, run

CASES_DIRECTORY = Path(__file__).resolve().parents[1] / "tests" / "cases"

RANGE_TABLE = lanczos_table(1.0)
AZIMUTH_TABLE = lanczos_table(0.85)
ELEVATION_TABLE = lanczos_table(0.7)


# Echo data

def clip(value):
    return min(max(int(round(value)), 0), 255)


def speckle(rng):
    # Rayleigh amplitude with unit mean
    return math.sqrt(-2.0 * math.log(1.0 - rng.random())) * math.sqrt(2.0 / math.pi)


def tissue_plane(rng, index):
    center_beam = 32 + 6 * math.sin(0.7 * index)
    center_sample = 72 + 5 * math.cos(0.5 * index)
    plane = []
    for beam in range(BEAMS):
        samples = []
        for sample in range(SAMPLES):
            distance = math.hypot(2.0 * (beam - center_beam), sample - center_sample)
            if distance < 24:
                envelope = 10
            else:
                envelope = 35 + 170 * math.exp(-((distance - 29) / 5) ** 2)
            samples.append(clip(envelope * speckle(rng)))
        plane.append(samples)
    return plane


def smooth_plane(rng, index):
    return [[clip(128 + 90 * math.sin(2 * math.pi * beam / 19 + index)
                  * math.cos(2 * math.pi * sample / 29) + rng.gauss(0, 6))
             for sample in range(SAMPLES)] for beam in range(BEAMS)]


def extremes_plane(rng, index):
    plane = []
    for beam in range(BEAMS):
        samples = []
        for sample in range(SAMPLES):
            if beam % 16 < 4:
                value = 255 * ((sample + index) % 2)
            elif (beam // 8 + sample // 8) % 2:
                value = 255
            else:
                value = 0
            if rng.random() < 0.02:
                value = 255 - value
            samples.append(value)
        plane.append(samples)
    return plane


def constant_plane(value):
    return [[value] * SAMPLES for _ in range(BEAMS)]


def volume_packets(planes, first_reserved=0):
    beats = []
    for index, plane in enumerate(planes):
        beats += plane_packet(index, plane, volume_start=index == 0,
                              reserved=first_reserved if index == 0 else 0)
    return beats


def standard_kernels():
    return kernel_packets(RANGE_TABLE, AZIMUTH_TABLE, ELEVATION_TABLE)


def swing_table(scale=1024):
    # Tap 2 sweeps the whole 12-bit range, from -2048 at phase 0 to 2016 at
    # phase 127, and the other taps keep every phase summing to scale.
    table = []
    for phase in range(PHASES):
        third = -2048 + 32 * phase
        rest = scale - third
        second = min(rest, 2047)
        first = (rest - second) // 2
        table.append((first, second, third, rest - second - first))
    return table


# Cases

def restart_case():
    rng = random.Random(1)
    scan = Scan(sample_spacing=0.5, first_sample=20.0, first_beam=-31.5, beam_step=1.0,
                first_plane=-4.0, plane_step=2.5, planes=3)
    grid = Grid(size=(8, 6, 3), origin=(-12.0, -3.0, 40.0), step=(3.0, 1.0, 8.0))
    planes = [tissue_plane(rng, 0), smooth_plane(rng, 1), tissue_plane(rng, 2)]
    return standard_kernels() + geometry_packet(geometry_for(scan, grid)) + volume_packets(planes)


def steady_case():
    rng = random.Random(2)
    scan = Scan(sample_spacing=0.45, first_sample=30.0, first_beam=-31.5, beam_step=1.0,
                first_plane=-5.0, plane_step=2.5, planes=4)
    grid = Grid(size=(256, 6, 4), origin=(-40.0, -5.0, 60.0), step=(80 / 255, 2.0, 5.0))
    planes = [tissue_plane(rng, index) for index in range(4)]
    return standard_kernels() + geometry_packet(geometry_for(scan, grid)) + volume_packets(planes)


def workload_case():
    # 34 x 16 rows give 68 rows in each of the eight elevation cells.
    rng = random.Random(3)
    scan = Scan(sample_spacing=0.45, first_sample=30.0, first_beam=-31.5, beam_step=1.0,
                first_plane=-10.0, plane_step=2.5, planes=8)
    grid = Grid(size=(256, 34, 16), origin=(-40.0, -11.5, 60.0),
                step=(80 / 255, 23.0 / 33, 1.0))
    planes = [tissue_plane(rng, index) for index in range(8)]
    return standard_kernels() + geometry_packet(geometry_for(scan, grid)) + volume_packets(planes)


def config_case():
    rng = random.Random(4)
    scan_a = Scan(sample_spacing=0.5, first_sample=10.0, first_beam=-31.5, beam_step=1.0,
                  first_plane=-30.0, plane_step=2.5, planes=24)
    grid_a = Grid(size=(16, 24, 4), origin=(-20.0, -30.0, 40.0), step=(2.5, 2.6, 4.0))
    scan_b = Scan(sample_spacing=0.4, first_sample=5.0, first_beam=-20.0, beam_step=0.6,
                  first_plane=-9.0, plane_step=3.0, planes=6)
    grid_b = Grid(size=(12, 10, 3), origin=(-12.0, -6.0, 30.0), step=(2.0, 1.4, 5.0))

    # reserved geometry bits set, which must be ignored
    reserved = [0xFFFF_FFFF_C000_0000] + [0xFFF0_0000_FFF0_0000] * 3 + [0x0000_0000_FFFC_0000] * 3
    geometry_b = geometry_packet(geometry_for(scan_b, grid_b), reserved=reserved)

    styles = [tissue_plane, smooth_plane, tissue_plane, extremes_plane]
    planes_a = [styles[index % 4](rng, index) for index in range(24)]
    planes_a[9] = constant_plane(77)
    planes_a[10] = constant_plane(255)
    planes_a[11] = constant_plane(0)
    planes_b = [smooth_plane(rng, index) for index in range(6)]

    # volume 0, geometry B and PLL settings pending from plane 20, with zero
    # dividers that count as one
    beats = standard_kernels() + geometry_packet(geometry_for(scan_a, grid_a))
    for index, plane in enumerate(planes_a):
        beats += plane_packet(index, plane, volume_start=index == 0)
        if index == 20:
            beats += geometry_b + pll_packet(8, 0, 0)

    # kernels for volume 1, reserved bits set
    beats += kernel_packet(RANGE_KERNEL, linear_table(), reserved=0xA5A5)
    beats += kernel_packet(AZIMUTH_KERNEL, swing_table(), reserved=0x5A5A)
    beats += kernel_packet(ELEVATION_KERNEL, lanczos_table(1.0), reserved=0xFFFF)

    # volume 1, kernel packet among its planes
    for index, plane in enumerate(planes_b):
        beats += plane_packet(index, plane, volume_start=index == 0)
        if index == 2:
            beats += kernel_packet(ELEVATION_KERNEL, [(2047, -2048, 2047, -2048)] * 128)
    return beats


def malformed_case():
    rng = random.Random(5)
    scan = Scan(sample_spacing=0.5, first_sample=15.0, first_beam=-31.5, beam_step=1.0,
                first_plane=-10.0, plane_step=2.5, planes=8)
    grid = Grid(size=(12, 8, 6), origin=(-18.0, -9.0, 45.0), step=(3.2, 2.6, 4.0))
    geometry = geometry_for(scan, grid)
    wrong = replace(geometry, nx=40, planes=2)

    beats = standard_kernels() + geometry_packet(geometry)

    # packets that must be dropped
    beats += packet(7, 0x123, [0x1111, 0x2222, 0x3333])
    beats += packet(0, 0, [])
    beats += geometry_packet(wrong)[:5]
    beats[-1] = (beats[-1][0], True)
    beats += packet(6, 0, [8 | 1 << 8 | 1 << 12, 0, 0])
    beats += plane_packet(0, constant_plane(255))

    # short kernel packet keeps its first 40 phases
    beats += kernel_packet(AZIMUTH_KERNEL, lanczos_table(0.6))[:41]
    beats[-1] = (beats[-1][0], True)

    first = [tissue_plane(rng, 0), extremes_plane(rng, 1), smooth_plane(rng, 2),
             tissue_plane(rng, 3), tissue_plane(rng, 4), smooth_plane(rng, 5),
             tissue_plane(rng, 6)]
    beats += plane_packet(0, first[0], volume_start=True)
    beats += plane_packet(1, first[1])
    short = plane_packet(2, first[2])[:501]
    short[-1] = (short[-1][0], True)
    beats += short
    beats += plane_packet(3, first[3])
    beats += plane_packet(5, first[5])
    beats += plane_packet(5, constant_plane(255))
    beats += plane_packet(6, first[6])
    beats += plane_packet(9, constant_plane(255))

    # plane 7 never comes, so the next volume start marks it missing
    second = [tissue_plane(rng, index) for index in range(8)]
    beats += volume_packets(second, first_reserved=0x0ABC_DEF0_0000_FEC0)
    return beats


def edges_case():
    rng = random.Random(6)
    volumes = []

    # windows across every beam, sample and elevation limit
    scan = Scan(sample_spacing=0.5, first_sample=20.0, first_beam=-31.5, beam_step=1.0,
                first_plane=-7.5, plane_step=3.0, planes=6)
    grid = Grid(size=(20, 12, 10), origin=(-36.0, -8.0, 14.0), step=(72 / 19, 16 / 11, 8.0))
    planes = [constant_plane(200), extremes_plane(rng, 1), tissue_plane(rng, 2),
              smooth_plane(rng, 3), extremes_plane(rng, 4), constant_plane(255)]
    volumes.append((geometry_for(scan, grid), planes))

    # azimuth and range positions past 16 bits, x stepping backwards
    scan = Scan(sample_spacing=1.0, first_sample=0.0, first_beam=1.0, beam_step=0.05,
                first_plane=-2.0, plane_step=2.0, planes=3)
    grid = Grid(size=(64, 4, 3), origin=(315.0, -3.0, 100.0), step=(-10.0, 2.0, 230.0))
    planes = [tissue_plane(rng, index) for index in range(3)]
    volumes.append((geometry_for(scan, grid), planes))

    # One voxel per row and every row index, in four planes 1.5 degrees apart
    # on both sides of the axis. The fine plane step puts el_scale above 4096,
    # and the last row lies in cell 2, so cell 3 still visits the finished z.
    scan = Scan(sample_spacing=0.5, first_sample=10.0, first_beam=-31.5, beam_step=1.0,
                first_plane=-3.0, plane_step=1.5, planes=4)
    grid = Grid(size=(1, 256, 1), origin=(2.0, -3.0, 50.0), step=(0.0, 4 / 255, 0.0))
    planes = [smooth_plane(rng, index) for index in range(4)]
    volumes.append((geometry_for(scan, grid), planes))

    # The CORDIC angle falls by 4 LSB from y = 11 to y = 12, so row 12 belongs
    # to cell 1 but is emitted in cell 2 and has its elevation phase raised to 0.
    scan = Scan(sample_spacing=0.5, first_sample=10.0, first_beam=-31.5, beam_step=1.0,
                first_plane=0.0, plane_step=1.0, planes=4)
    grid = Grid(size=(6, 24, 1), origin=(-10.0, 0.0, 39.0), step=(4.0, 0.0, 0.0))
    geometry = replace(geometry_for(scan, grid), y0=1527, dy=1, z0=20000,
                       el_scale=262143, el_offset=-19874 * 65536)
    planes = [tissue_plane(rng, 0), constant_plane(0), smooth_plane(rng, 2), constant_plane(255)]
    volumes.append((geometry, planes))

    # One row for every z index, all in cells 2 and 3
    scan = Scan(sample_spacing=0.5, first_sample=10.0, first_beam=-31.5, beam_step=1.0,
                first_plane=-3.0, plane_step=1.5, planes=4)
    grid = Grid(size=(1, 1, 256), origin=(1.0, 1.0, 20.0), step=(0.0, 0.0, 0.25))
    planes = [tissue_plane(rng, index) for index in range(4)]
    volumes.append((geometry_for(scan, grid), planes))

    beats = standard_kernels()
    for geometry, planes in volumes:
        beats += geometry_packet(geometry) + volume_packets(planes)

    # Two one-plane volumes follow the volume of every z index. It frees slot 0
    # at its first row and then takes long enough that the second one starts
    # before its last voxel has left the partitions. Three volumes are then in
    # flight, and the kernels that follow must wait until all of them drain.
    small = Scan(sample_spacing=0.5, first_sample=10.0, first_beam=-31.5, beam_step=1.0,
                 first_plane=-2.0, plane_step=4.0, planes=1)
    for grid in (Grid(size=(4, 2, 2), origin=(-4.0, -1.0, 30.0), step=(2.0, 1.0, 6.0)),
                 Grid(size=(3, 3, 1), origin=(-3.0, -0.5, 40.0), step=(3.0, 0.5, 0.0))):
        beats += geometry_packet(geometry_for(small, grid)) + volume_packets([smooth_plane(rng, 0)])
    beats += kernel_packets(linear_table(), lanczos_table(0.6), lanczos_table(1.0))

    # 200 rows in two z. The far z comes first and ends in cell 1 of three,
    # so its table entry must say done (next row 200) when cell 2 visits it
    # before the near z, which ends the volume. The volume starts at plane 1
    # with the ring empty after the kernel load, so plane 0 is marked missing
    # in the cycle after the geometry is written.
    scan = Scan(sample_spacing=0.5, first_sample=10.0, first_beam=-31.5, beam_step=1.0,
                first_plane=-4.0, plane_step=2.5, planes=3)
    grid = Grid(size=(1, 200, 2), origin=(1.0, -3.0, 60.0), step=(0.0, 3.9 / 199, -40.0))
    beats += geometry_packet(geometry_for(scan, grid))
    beats += plane_packet(1, smooth_plane(rng, 1), volume_start=True)
    beats += plane_packet(2, tissue_plane(rng, 2))

    scan = Scan(sample_spacing=0.5, first_sample=15.0, first_beam=-31.5, beam_step=1.0,
                first_plane=-3.0, plane_step=3.0, planes=2)
    grid = Grid(size=(6, 4, 2), origin=(-9.0, -1.5, 35.0), step=(3.5, 1.0, 8.0))
    beats += geometry_packet(geometry_for(scan, grid))
    beats += volume_packets([tissue_plane(rng, 0), extremes_plane(rng, 1)])
    return beats


# Status packet cases. The testbench splits each stream at packet numbers
# that the comments give, so keep the packet order.

UNLISTED = packet(9, 0, [])


def small_volume(rng, planes=3):
    scan = Scan(sample_spacing=0.5, first_sample=20.0, first_beam=-31.5, beam_step=1.0,
                first_plane=-4.0, plane_step=2.5, planes=planes)
    grid = Grid(size=(8, 6, 3), origin=(-12.0, -3.0, 40.0), step=(3.0, 1.0, 8.0))
    return geometry_for(scan, grid), [tissue_plane(rng, index) for index in range(planes)]


def status_set_case():
    # 0-2 kernels, 3-5 three errors, 6 status, 7 geometry, 8-10 volume
    rng = random.Random(11)
    geometry, planes = small_volume(rng)
    cut_geometry = geometry_packet(geometry)[:4]
    cut_geometry[-1] = (cut_geometry[-1][0], True)
    beats = standard_kernels() + UNLISTED + cut_geometry + plane_packet(0, planes[0])
    beats += status_packet()
    return beats + geometry_packet(geometry) + volume_packets(planes)


def status_idle_case():
    # 0 status, 1 range kernel, 2 status, 3-4 kernels, 5 status, 6 geometry,
    # 7 status, 8 plane 0, 9 status, 10-11 planes 1 and 2, 12 status
    rng = random.Random(12)
    geometry, planes = small_volume(rng)
    kernels = standard_kernels()
    beats = status_packet() + kernels[:129] + status_packet() + kernels[129:] + status_packet()
    beats += geometry_packet(geometry) + status_packet()
    beats += plane_packet(0, planes[0], volume_start=True) + status_packet()
    beats += plane_packet(1, planes[1]) + plane_packet(2, planes[2]) + status_packet()
    return beats


def status_behind_case():
    # 0-2 kernels, 3 geometry, 4-5 status then error, 6-7 error then status,
    # 8-9 status then a PLL packet too long, 10 status, 11-12 planes 0 and 1,
    # 13-14 status then plane 1 again, 15 plane 2
    rng = random.Random(13)
    geometry, planes = small_volume(rng)
    long_pll = packet(6, 0, [9 | 1 << 8 | 1 << 12, 0])
    beats = standard_kernels() + geometry_packet(geometry)
    beats += status_packet() + UNLISTED
    beats += UNLISTED + status_packet()
    beats += status_packet() + long_pll
    beats += status_packet()
    beats += plane_packet(0, planes[0], volume_start=True) + plane_packet(1, planes[1])
    beats += status_packet() + plane_packet(1, constant_plane(255))
    return beats + plane_packet(2, planes[2])


def status_length_case():
    # 0-2 kernels, 3 geometry, 4 status with one data beat, 5 with two,
    # 6 status, 7 with three data beats that look like headers, 8 status,
    # 9-10 planes 0 and 1, 11 status with one data beat, 12 plane 2
    rng = random.Random(14)
    geometry, planes = small_volume(rng)
    volume_start_header = 1 << 60 | 1 << 8
    status_header = 7 << 60
    beats = standard_kernels() + geometry_packet(geometry)
    beats += status_packet([0])
    beats += status_packet([status_header, status_header])
    beats += status_packet()
    beats += status_packet([volume_start_header, 0x0123_4567_89AB_CDEF, status_header])
    beats += status_packet()
    beats += plane_packet(0, planes[0], volume_start=True) + plane_packet(1, planes[1])
    beats += status_packet([status_header])
    return beats + plane_packet(2, planes[2])


def status_volume_case():
    # 0-2 kernels, 3 geometry, 4-6 planes 0 to 2, 7 plane 1 again, 8 status,
    # 9 plane 3, 10 status, 11 plane 4, 12 geometry of volume 1, 13 status,
    # 14-15 planes 5 and 6, 16 status, 17 plane 7, 18 status, 19 range kernel,
    # 20 status, 21-22 kernels, 23 status, 24 plane 0 of volume 1, 25 status,
    # 26-28 planes 1 to 3, 29 status
    rng = random.Random(15)
    scan = Scan(sample_spacing=0.45, first_sample=30.0, first_beam=-31.5, beam_step=1.0,
                first_plane=-10.0, plane_step=2.5, planes=8)
    grid = Grid(size=(24, 20, 6), origin=(-30.0, -11.5, 60.0), step=(2.5, 23.0 / 19, 3.0))
    first = [tissue_plane(rng, index) for index in range(8)]
    scan_b = Scan(sample_spacing=0.4, first_sample=5.0, first_beam=-20.0, beam_step=0.6,
                  first_plane=-6.0, plane_step=3.0, planes=4)
    grid_b = Grid(size=(12, 10, 3), origin=(-12.0, -6.0, 30.0), step=(2.0, 1.4, 5.0))
    second = [smooth_plane(rng, index) for index in range(4)]

    beats = standard_kernels() + geometry_packet(geometry_for(scan, grid))
    beats += volume_packets(first[:3])
    beats += plane_packet(1, constant_plane(255)) + status_packet()
    beats += plane_packet(3, first[3]) + status_packet() + plane_packet(4, first[4])
    beats += geometry_packet(geometry_for(scan_b, grid_b)) + status_packet()
    beats += plane_packet(5, first[5]) + plane_packet(6, first[6]) + status_packet()
    beats += plane_packet(7, first[7]) + status_packet()
    beats += kernel_packet(RANGE_KERNEL, linear_table()) + status_packet()
    beats += kernel_packet(AZIMUTH_KERNEL, lanczos_table(0.6))
    beats += kernel_packet(ELEVATION_KERNEL, lanczos_table(1.0)) + status_packet()
    beats += plane_packet(0, second[0], volume_start=True) + status_packet()
    for index in range(1, 4):
        beats += plane_packet(index, second[index])
    return beats + status_packet()


def status_sweep_case():
    # 0-2 kernels, 3 plane 0 of a one-voxel volume of the reset geometry,
    # all zero so that it gives the same voxel whole or missing, 4 status
    beats = standard_kernels() + plane_packet(0, constant_plane(0), volume_start=True)
    return beats + status_packet()


def status_reset_case():
    # 0 error, 1 status, 2-4 kernels, 5 geometry, 6-8 volume
    rng = random.Random(16)
    geometry, planes = small_volume(rng)
    beats = UNLISTED + status_packet() + standard_kernels()
    return beats + geometry_packet(geometry) + volume_packets(planes)


def port_fill_case():
    # One plane of 2,304 voxels, enough for a stall at every entry of the
    # output FIFO
    rng = random.Random(18)
    scan = Scan(sample_spacing=0.5, first_sample=10.0, first_beam=-31.5, beam_step=1.0,
                first_plane=-2.0, plane_step=4.0, planes=1)
    grid = Grid(size=(48, 48, 1), origin=(-20.0, -1.0, 40.0), step=(40 / 47, 2 / 47, 0.0))
    return standard_kernels() + geometry_packet(geometry_for(scan, grid)) + volume_packets([tissue_plane(rng, 0)])


def status_lost_case():
    # 0-2 kernels, 3 error, 4 status, 5 plane 0 of a one-voxel volume of the
    # reset geometry, all zero, 6 status
    beats = standard_kernels() + UNLISTED + status_packet()
    return beats + plane_packet(0, constant_plane(0), volume_start=True) + status_packet()


def status_slot_case():
    # 0-2 kernels, 3 geometry, 4-6 volume A, 7 plane 0 of volume B with eight
    # data beats, 8 status, 9-10 planes 1 and 2 of volume B. The testbench
    # cuts packet 7 with s_axis_aresetn before its last beat, which the model
    # sees as a short plane.
    rng = random.Random(17)
    scan = Scan(sample_spacing=0.5, first_sample=20.0, first_beam=-31.5, beam_step=1.0,
                first_plane=-4.0, plane_step=2.5, planes=3)
    grid = Grid(size=(32, 8, 3), origin=(-12.0, -3.0, 40.0), step=(0.75, 0.75, 8.0))
    first = [tissue_plane(rng, index) for index in range(3)]
    second = [smooth_plane(rng, index) for index in range(3)]
    cut = plane_packet(0, second[0], volume_start=True)[:9]
    cut[-1] = (cut[-1][0], True)
    beats = standard_kernels() + geometry_packet(geometry_for(scan, grid)) + volume_packets(first)
    beats += cut + status_packet()
    return beats + plane_packet(1, second[1]) + plane_packet(2, second[2])


# Recovery after a fabric reset (specification, Status). Each trial is the
# host's packets, one list of beats each, and the number of their beats that
# the port takes before s_axis_aresetn falls. The testbench runs the core on
# ref_clk (pll_bypass), eight times slower than the fabric, so that the input
# FIFO is full when the reset falls and the reset cuts the packet that the
# parser holds.

def one_plane_scan(planes=1):
    return Scan(sample_spacing=0.5, first_sample=20.0, first_beam=-31.5, beam_step=1.0,
                first_plane=-1.25, plane_step=2.5, planes=planes)


def recovery_geometry(size, planes):
    nx, ny, nz = size
    grid = Grid(size=size, origin=(-12.0, -0.5, 40.0),
                step=(24.0 / nx, 1.0 / ny, 8.0 / nz if planes > 1 else 1.0))
    scan = one_plane_scan(planes)
    if planes > 1:
        scan = replace(scan, first_plane=-0.5 * planes * 0.6, plane_step=0.6)
    return geometry_packet(geometry_for(scan, grid))


def split_packets(beats):
    packets = [[]]
    for beat in beats:
        packets[-1].append(beat)
        if beat[1]:
            packets.append([])
    return packets[:-1]


def recovery_opening(rng):
    # the three kernels, then a volume of one plane, 8 by 8 by 1
    return (split_packets(standard_kernels()) + [recovery_geometry((8, 8, 1), 1)]
            + [plane_packet(0, tissue_plane(rng, 0), volume_start=True)])


def recovery_volume(rng, planes, style=tissue_plane, first=1):
    return [plane_packet(index, style(rng, first + index), volume_start=index == 0)
            for index in range(planes)]


def marker_volume():
    geometry = geometry_packet(geometry_for(one_plane_scan(),
                                            Grid(size=(1, 1, 1), origin=(0.0, 0.0, 40.0),
                                                 step=(1.0, 1.0, 1.0))))
    return [geometry, plane_packet(0, constant_plane(100), volume_start=True)]


def recovery_open():
    # Plane 0 of V, then the next geometry twice among status packets, 19
    # beats, before plane 1 of V is sent. The restart point is V's start,
    # although the reset touches none of V's packets.
    rng = random.Random(21)
    next_geometry = recovery_geometry((16, 8, 1), 1)
    packets = recovery_opening(rng) + [recovery_geometry((32, 16, 2), 2)]
    volume = recovery_volume(rng, 2)
    packets += [volume[0], next_geometry, status_packet(), next_geometry, status_packet(),
                status_packet()]
    accepted = sum(len(beats) for beats in packets)
    packets += [volume[1], plane_packet(0, smooth_plane(rng, 5), volume_start=True)]
    return packets, accepted


def recovery_kernel():
    # A range kernel packet cut 60 beats in, ahead of a volume start. The
    # restart point is the kernel packet.
    rng = random.Random(22)
    packets = recovery_opening(rng) + [recovery_geometry((8, 6, 3), 3)] + recovery_volume(rng, 3)
    accepted = sum(len(beats) for beats in packets) + 60
    packets += [kernel_packet(RANGE_KERNEL, linear_table())]
    packets += recovery_volume(rng, 3, smooth_plane, 4)
    return packets, accepted


def recovery_last_plane():
    # The last plane of a volume cut 300 beats in. The restart point is the
    # volume's start.
    rng = random.Random(23)
    packets = recovery_opening(rng) + [recovery_geometry((8, 6, 3), 3)] + recovery_volume(rng, 3)
    accepted = sum(len(beats) for beats in packets) - 1025 + 300
    packets += [recovery_geometry((12, 10, 2), 2)] + recovery_volume(rng, 2, smooth_plane, 4)
    return packets, accepted


def recovery_in_plane():
    # Plane 1 of three cut 500 beats in. The restart point is the volume's
    # start.
    rng = random.Random(24)
    packets = recovery_opening(rng) + [recovery_geometry((8, 6, 3), 3)] + recovery_volume(rng, 3)
    accepted = sum(len(beats) for beats in packets) - 2 * 1025 + 500
    packets += recovery_volume(rng, 2, smooth_plane, 4)
    return packets, accepted


RECOVERY = {
    "recovery_open": recovery_open,
    "recovery_kernel": recovery_kernel,
    "recovery_last_plane": recovery_last_plane,
    "recovery_in_plane": recovery_in_plane,
}


def volume_sizes(voxels):
    sizes = [0]
    for voxel in voxels:
        sizes[-1] += 1
        if voxel.vol_end:
            sizes.append(0)
    return sizes[:-1]


def recovery_files(packets, accepted):
    """The two cases of a recovery trial.

    The voxels expected are those of the host's packets sent once, without
    the reset. NAME_sent holds the beats that the port takes before the reset
    and the voxels of the volumes started before the restart point.
    NAME_resent holds what the host sends after the reset, the marker
    volume's voxel and the voxels of every later volume. The reset cuts a
    packet, so status_error ends set. The model must give the same voxels
    from the beats ahead of the restart point and what the host sends again.
    """
    def flat(group):
        return [beat for beats in group for beat in beats]

    intended, _ = run(flat(packets))
    marker = marker_volume()
    restart, resent = recovery_packets(packets, accepted, marker)
    ahead = flat(packets[:restart])
    before, _ = run(ahead + flat(marker))
    before = before[:-1]
    after, _ = run(ahead + flat(resent))
    after = after[len(before):]
    if before != intended[:len(before)] or after[1:] != intended[len(before):]:
        raise ValueError(f"packets from {restart} on sent again do not give the volumes sent once")
    sizes = volume_sizes(after)
    if sizes[0] != 1 or 1 in sizes[1:]:
        raise ValueError(f"the marker volume is not the only one-voxel volume: {sizes}")
    return ((flat(packets)[:accepted], intended[:len(before)], 1),
            (flat(resent), after[:1] + intended[len(before):], 1))


CASES = {
    "restart": restart_case,
    "edges": edges_case,
    "malformed": malformed_case,
    "config": config_case,
    "steady": steady_case,
    "workload": workload_case,
    "status_set": status_set_case,
    "status_idle": status_idle_case,
    "status_behind": status_behind_case,
    "status_length": status_length_case,
    "status_volume": status_volume_case,
    "status_sweep": status_sweep_case,
    "status_reset": status_reset_case,
    "status_lost": status_lost_case,
    "status_slot": status_slot_case,
    "port_fill": port_fill_case,
}


# Files

def write_case(directory, name, beats):
    voxels, status_error = run(beats)
    return write_files(directory, name, beats, voxels, status_error)


def write_files(directory, name, beats, voxels, status_error):
    with open(directory / f"{name}.stream.hex", "w") as stream:
        for data, last in beats:
            stream.write(f"{int(last) << 64 | data:017x}\n")
    with open(directory / f"{name}.voxels.hex", "w") as expected:
        for voxel in voxels:
            expected.write(f"{voxel.word():07x}\n")
    with open(directory / f"{name}.count.hex", "w") as count:
        count.write(f"{len(beats):08x}\n{len(voxels):08x}\n{status_error:08x}\n")
    return len(beats), len(voxels), status_error


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES_DIRECTORY)
    parser.add_argument("names", nargs="*", metavar="NAME", help=", ".join(list(CASES) + list(RECOVERY)))
    options = parser.parse_args(arguments)
    for name in options.names:
        if name not in CASES and name not in RECOVERY:
            parser.error(f"unknown case {name}")

    options.out.mkdir(parents=True, exist_ok=True)
    for name in options.names or list(CASES) + list(RECOVERY):
        start = time.perf_counter()
        if name in CASES:
            written = [(name, write_case(options.out, name, CASES[name]()))]
        else:
            sent, resent = recovery_files(*RECOVERY[name]())
            written = [(f"{name}_sent", write_files(options.out, f"{name}_sent", *sent)),
                       (f"{name}_resent", write_files(options.out, f"{name}_resent", *resent))]
        seconds = time.perf_counter() - start
        for case, (beats, voxels, status_error) in written:
            print(f"{case:10s} {beats:7d} beats {voxels:7d} voxels "
                  f"status_error {status_error}  {seconds:5.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
