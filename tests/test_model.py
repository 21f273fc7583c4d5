"""Reference model against small cases worked by hand."""

import filecmp
import math
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import host  # noqa: E402
import scv_model as model  # noqa: E402


# CORDIC

def test_cordic_angle_table():
    assert model.CORDIC_ANGLES == [51472, 30386, 16055, 8150, 4091, 2047, 1024, 512,
                                   256, 128, 64, 32, 16, 8, 4, 2]


def test_cordic_zero_vector_adds_every_angle():
    # y stays at zero, which counts as not negative, so every step adds T[i]
    assert model.cordic(0, 0) == (0, 114247)


def test_cordic_first_steps_by_hand():
    # (1000, 0): i=0 gives (1000, -1000, 51472), i=1 gives (1500, -500, 21086),
    # i=2 gives (1625, -125, 5031), i=3 gives (1641, 78, -3119)
    assert model.cordic(1000, 0) == (1649, 75)


@pytest.mark.parametrize("x, y, magnitude, angle", [
    (3000, 4000, 8238, 60783),
    (20000, -7000, 34896, -22063),
])
def test_cordic_known_vectors(x, y, magnitude, angle):
    assert model.cordic(x, y) == (magnitude, angle)
    assert abs(magnitude - math.hypot(x, y) * host.CORDIC_GAIN) < 8
    assert abs(angle - math.atan2(y, x) * 65536) < 16


def test_gain_correction_matches_cordic_gain():
    assert model.CORDIC_GAIN_INVERSE == round(65536 / host.CORDIC_GAIN)


# Filters

def test_filter_window_by_hand():
    plane = model.decode_plane([0] * 1024)
    for j in range(4):
        for i in range(4):
            plane[10 + j][20 + i] = 10 + 10 * i + j
    taps = (-64, 576, 576, -64)

    # R[j] = (25600 + 1024 j + 128) >>> 8 = 100 + 4 j
    # A = -64*100 + 576*104 + 576*108 - 64*112 = 108544, P = 109056 >>> 10
    assert model.partial(plane, 10, 20, taps, taps) == 106

    # V = 106 * 1024, voxel = (108544 + 2048) >>> 12
    assert model.combine([0, 106, 0, 0], (0, 1024, 0, 0)) == 27


def test_filter_window_across_plane_corner():
    plane = model.decode_plane([0x6464646464646464] * 1024)
    flat = (256, 256, 256, 256)

    # beams 0..2 and samples 126..127 are inside: R = 200, A = 3 * 200 * 256
    assert model.partial(plane, -1, 126, flat, flat) == 150
    assert model.partial(plane, -4, 40, flat, flat) == 0
    assert model.partial(plane, 20, 128, flat, flat) == 0


def test_combine_clamps():
    assert model.combine([5000, 5000, 5000, 5000], (-2048, 2047, 2047, -2048)) == 0
    assert model.combine([2000, 2000, 2000, 2000], (1024, 1024, 1024, 1024)) == 255
    assert model.combine([0, 0, 0, 0], (0, 1024, 0, 0)) == 0


def test_clamp16():
    assert model.clamp16(40000) == 32767
    assert model.clamp16(-40000) == -32768
    assert model.clamp16(-5) == -5


# Traversal

def test_traversal_order_on_tiny_grid():
    cells = {(0, 0): 0, (1, 0): 1, (2, 0): 2,
             (0, 1): -1, (1, 1): 1, (2, 1): 5}
    order = list(model.traverse(3, 2, 3, lambda y, z: cells[y, z]))
    assert order == [(0, 0, 0), (0, 0, 1),
                     (1, 1, 0), (1, 1, 1),
                     (2, 2, 0), (2, 2, 1)]


def test_traversal_holds_a_row_behind_a_later_one():
    # row 1 belongs to cell 0 but waits behind row 0 and is emitted in cell 1
    cells = {(0, 0): 1, (1, 0): 0, (2, 0): 2}
    order = list(model.traverse(3, 1, 3, lambda y, z: cells[y, z]))
    assert order == [(1, 0, 0), (1, 1, 0), (2, 2, 0)]


# Streams

def small_stream(planes, geometry=True, kernels=None):
    scan = host.Scan(sample_spacing=0.5, first_sample=20.0, first_beam=-31.5, beam_step=1.0,
                     first_plane=-4.0, plane_step=2.5, planes=3)
    grid = host.Grid(size=(6, 4, 2), origin=(-10.0, -3.0, 40.0), step=(4.0, 2.0, 8.0))
    beats = kernels or gen_cases.standard_kernels()
    if geometry:
        beats += host.geometry_packet(host.geometry_for(scan, grid))
    for packet in planes:
        beats += packet
    return beats


def test_reset_geometry_passes_one_sample_through():
    # A zero geometry puts the only voxel on sample 0 of beam 0 at phase 0 in
    # every axis, where the Lanczos taps are (0, 1024, 0, 0).
    plane = gen_cases.constant_plane(0)
    plane[0][0] = 173
    lanczos = host.lanczos_table()
    kernels = host.kernel_packets(lanczos, lanczos, lanczos)
    voxels, status_error = model.run(small_stream([host.plane_packet(0, plane, True)],
                                                  geometry=False, kernels=kernels))
    assert voxels == [model.Voxel(173, 0, 0, True, True)]
    assert status_error == 0


def test_missing_plane_reads_as_zero():
    planes = [gen_cases.constant_plane(value) for value in (90, 160, 220)]
    short = host.plane_packet(1, planes[1])[:300]
    short[-1] = (short[-1][0], True)

    def stream(middle):
        return small_stream([host.plane_packet(0, planes[0], True), middle,
                             host.plane_packet(2, planes[2])])

    loaded, loaded_error = model.run(stream(host.plane_packet(1, planes[1])))
    zeros, zeros_error = model.run(stream(host.plane_packet(1, gen_cases.constant_plane(0))))
    missing, missing_error = model.run(stream(short))
    skipped, _ = model.run(stream([]))

    assert missing == zeros == skipped
    assert missing != loaded
    assert (loaded_error, zeros_error, missing_error) == (0, 0, 1)


def test_dropped_packets_leave_no_trace():
    planes = [gen_cases.constant_plane(value) for value in (90, 160, 220)]
    clean = [host.plane_packet(index, plane, index == 0) for index, plane in enumerate(planes)]
    reference, _ = model.run(small_stream(clean))

    noisy = [host.plane_packet(0, planes[2])] + clean[:2]
    noisy += [host.kernel_packet(model.RANGE_KERNEL, [(0, 0, 0, 0)] * 128)]
    noisy += [host.plane_packet(1, planes[2]), clean[2], host.packet(9, 0, [1, 2])]
    voxels, status_error = model.run(small_stream(noisy))
    assert voxels == reference
    assert status_error == 1


# Status packets

def test_status_packet_clears_errors_ahead_and_not_behind():
    planes = [gen_cases.constant_plane(value) for value in (90, 160, 220)]
    volume = [host.plane_packet(index, plane, index == 0) for index, plane in enumerate(planes)]
    unlisted = host.packet(9, 0, [])

    _, error_ahead = model.run(small_stream([unlisted, host.status_packet()] + volume))
    _, error_behind = model.run(small_stream([host.status_packet(), unlisted] + volume))
    _, error_both = model.run(small_stream([unlisted, host.status_packet(), unlisted] + volume))
    _, error_none = model.run(small_stream([host.status_packet()] + volume))
    assert (error_ahead, error_behind, error_both, error_none) == (0, 1, 1, 0)


def test_status_packet_with_data_beats_is_dropped_with_error():
    planes = [gen_cases.constant_plane(value) for value in (90, 160, 220)]
    volume = [host.plane_packet(index, plane, index == 0) for index, plane in enumerate(planes)]
    reference, _ = model.run(small_stream(volume))

    # a data beat that looks like a volume start header is not taken as one
    long_status = host.status_packet([1 << 60 | 1 << 8])
    voxels, status_error = model.run(small_stream([host.status_packet(), long_status] + volume))
    assert voxels == reference
    assert status_error == 1


def test_status_packets_leave_volumes_unchanged():
    planes = [gen_cases.constant_plane(value) for value in (90, 160, 220)]
    volume = [host.plane_packet(index, plane, index == 0) for index, plane in enumerate(planes)]
    reference, _ = model.run(small_stream(volume + volume))

    # a status packet ahead of every packet, in the volumes and between them
    kernels = gen_cases.standard_kernels()
    beats = []
    for start in range(0, len(kernels), 129):
        beats += host.status_packet() + kernels[start:start + 129]
    mixed = []
    for packet in volume + volume:
        mixed += [host.status_packet(), packet]
    voxels, status_error = model.run(small_stream(mixed, kernels=beats))
    assert voxels == reference
    assert status_error == 0


def test_release_cases_unchanged_by_status_packets(tmp_path):
    release = ["restart", "edges", "malformed", "config", "steady", "workload"]
    assert gen_cases.main(["--out", str(tmp_path)] + release) == 0
    committed = ROOT / "tests" / "cases"
    names = sorted(path.name for path in tmp_path.iterdir())
    _, mismatch, errors = filecmp.cmpfiles(tmp_path, committed, names, shallow=False)
    assert len(names) == 3 * len(release)
    assert mismatch == [] and errors == []


# Host side

def test_kernel_tables_sum_to_one():
    for cutoff in (1.0, 0.85, 0.7):
        table = host.lanczos_table(cutoff)
        assert len(table) == 128
        assert all(sum(taps) == 1024 for taps in table)
    table = host.lanczos_table()
    assert table[0] == (0, 1024, 0, 0)
    assert table[64][0] == table[64][3] and table[64][1] == table[64][2]


def test_geometry_words_round_trip():
    scan = host.Scan(0.45, 30.0, -31.5, 1.0, -10.0, 2.5, 8)
    grid = host.Grid((256, 34, 16), (-40.0, -11.5, 60.0), (80 / 255, 23.0 / 33, 1.0))
    geometry = host.geometry_for(scan, grid)
    assert model.decode_geometry(host.geometry_words(geometry)) == geometry


# Recovery after a fabric reset

def test_restart_point_of_each_recovery_trial():
    # kinds: 3-5 kernels, 2 geometry, 1 plane, 7 status
    expected = {
        # V starts at packet 6 and its plane 1 is still to be sent, so the
        # oldest packet of the window (the first of two geometries at 7)
        # lies in V's span
        "recovery_open": 6,
        # the cut kernel packet at 9 follows plane 2 of three, the end of
        # the volume that started at 6
        "recovery_kernel": 9,
        # the cut plane 2 and plane 1 lie in the span of the start at 6
        "recovery_last_plane": 6,
        "recovery_in_plane": 6,
    }
    for name, restart in expected.items():
        packets, accepted = gen_cases.RECOVERY[name]()
        assert host.restart_point(packets, accepted) == restart, name


def test_restart_point_window():
    packets, _ = gen_cases.RECOVERY["recovery_open"]()
    ends = []
    total = 0
    for beats in packets:
        total += len(beats)
        ends.append(total)
    # the 17-beat window starts in plane 0 of V (packet 6): its start
    assert host.restart_point(packets, ends[6] + 10) == 6
    # the window starts in the first volume's only plane (packet 4), which is
    # also its plane E-1: the first volume's start
    assert host.restart_point(packets, ends[4] + 16) == 4
    # the window starts at the geometry of V (packet 5), after the first
    # volume ended and before V started: the geometry itself
    assert host.restart_point(packets, ends[4] + 17) == 5
    # nothing taken yet: the first packet
    assert host.restart_point(packets, 0) == 0


def test_recovery_sends_marker_kernels_geometry_then_packets():
    packets, accepted = gen_cases.RECOVERY["recovery_open"]()
    marker = gen_cases.marker_volume()
    restart, resent = host.recovery_packets(packets, accepted, marker)
    assert restart == 6
    assert resent[:2] == marker
    assert resent[2:5] == packets[0:3]
    assert resent[5] == packets[5]
    # V's plane 0, both next geometries without the status packets, plane 1
    # and the last volume
    assert resent[6:] == [packets[6], packets[7], packets[9], packets[12], packets[13]]


def test_recovery_check_fails_on_a_restart_inside_an_open_volume(monkeypatch):
    # Restarting at the first geometry after V's plane 0, packet 7, leaves V
    # with its plane 1 dropped, and the generator refuses the trial.
    packets, accepted = gen_cases.RECOVERY["recovery_open"]()

    def restart_in_volume(group, taken, marker):
        _, resent = host.recovery_packets(group, taken, marker)
        head = resent[:6]   # marker volume, kernels and V's geometry
        rest = [beats for beats in group[7:] if host.packet_kind(beats) != model.STATUS]
        return 7, head + rest

    monkeypatch.setattr(gen_cases, "recovery_packets", restart_in_volume)
    with pytest.raises(ValueError, match="do not give the volumes sent once"):
        gen_cases.recovery_files(packets, accepted)


# Committed cases

def test_committed_cases_match_generator(tmp_path):
    assert gen_cases.main(["--out", str(tmp_path)]) == 0
    committed = ROOT / "tests" / "cases"
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in committed.glob("*.hex"))
    _, mismatch, errors = filecmp.cmpfiles(tmp_path, committed, names, shallow=False)
    assert mismatch == [] and errors == []
