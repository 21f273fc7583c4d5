Release 1.1
===========

Release 1.1 is the design of commit 8911c61: the blocks sized for their
routed area (``plane_part`` 141.426 x 113.13 um, ``map_engine`` 68.958 x
128.52 um), the top refitted to them with its map engine clear of the M7
straps, and the top's clock tree built to the slew target (run records
Block outlines sized for the routed area and Top clock slew at every clock
pin). The later commits change only records and documents.

Closing run, commit 8911c61
---------------------------

``make signoff`` with eight threads on a fresh clone of commit 8911c61, with
an empty ``build/`` outside the project folder, built every level from its
RTL, ran sign-off on each level in turn and then the project's checks, in
76 min 54 s of wall time. Every level gave SIGNOFF PASS, every project check
passed, and the target ended with status 0. The record that it wrote is the
committed runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 95 s      (plane_part)
   PASS  drc          3 of 3 items passed, 612 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  mutants      2 of 2 items passed, 667 s
   SIGNOFF PASS plane_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        30 of 30 items passed, 150 s     (map_engine)
   PASS  drc          3 of 3 items passed, 831 s
   PASS  ir           2 of 2 items passed, 835 s
   PASS  mutants      2 of 2 items passed, 947 s
   SIGNOFF PASS map_engine: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        63 of 63 items passed, 273 s     (scan_converter)
           setup/func/SS 0.032394 ns, vox_ready to u_voxel_port.skid[20]
           hold/func/FF 0.004965 ns, u_voxel_port.skid[4] to u_combine.product[2][20]/SI
   PASS  ir           4 of 4 items passed, 1284 s
           drop/VDD 1.226 % (at most 1.4), 8.58 mV at u_combine.u_elevation_kernel.u_ram (395.54, 101.52)
           drop/VSS 0.94157 % (at most 1.4), 6.59 mV at u_plane0 (151.065, 56.96)
           drop/VDDPLL 0.74114 %, drop/VSSPLL 0.49471 %
   PASS  mutants      2 of 2 items passed, 1907 s
   PASS  drc          3 of 3 items passed, 2323 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS scan_converter: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   SLVT share PASS (limit 35% of cells)
   scan flush plane_part PASS: 2 chains, 2290 scan flops
   scan flush map_engine PASS: 2 chains, 7871 scan flops
   scan flush scan_converter PASS: 14 chains, 21499 scan flops
   forwarded clock skew slow PASS: 5.1 ps at u_voxel_port.vox_row_y\[0\]$_DFFE_PP_ over 27 flops (limit 30 ps)
   forwarded clock skew fast PASS: 2.3 ps at u_voxel_port.vox_row_z\[1\]$_DFFE_PP_ over 27 flops (limit 30 ps)
   channel widths PASS: 4 channels, limit 12 um, build/scan_converter/final.def
   flat timing slow func registers setup 11.2 ps hold 19.3 ps, with ports setup 11.2 ps hold 6.7 ps PASS
   flat timing fast func registers setup 369.5 ps hold 6.0 ps, with ports setup 146.7 ps hold 1.8 ps PASS
   flat timing (bypass and shift at SS and FF) PASS
   utilization plane_part: 54.16% of the core, target 54% PASS
   utilization map_engine: 59.71% of the core, target 60% PASS
   clock slew plane_part typical func: worst 44.8 ps at clkbuf_leaf_2__02935_/A, 0 of 2563 pins over 50 ps: PASS
   clock slew map_engine typical func: worst 45.1 ps at u_geometry.g_beat[2].u_gate.u_cell/CLK, 0 of 9102 pins over 50 ps: PASS
   clock slew scan_converter typical func: worst 45.7 ps at clkbuf_10_0_0_ref_clk/A, 0 of 6014 pins over 50 ps: PASS
   (the same in shift, and at the top in bypass)

The four-state reset checks on the RTL and the netlist and the comparison
of the sign-off feed points with the floorplan's passed as well.

.. list-table::
   :header-rows: 1

   * - figure
     - ``plane_part``
     - ``map_engine``
     - ``scan_converter``
   * - outline
     - 141.426 x 113.13 um
     - 68.958 x 128.52 um
     - 405 x 270 um
   * - setup at SS, func
     - +6.5 ps
     - +2.5 ps
     - +32.4 ps
   * - hold, worst mode and corner
     - +9.3 ps (FF)
     - +5.3 ps (FF)
     - +5.0 ps (FF, every mode)
   * - static drop, VDD and VSS
     - 0.45%, 0.44%
     - 0.26%, 0.27%
     - 1.23% at the elevation table, 0.94% at ``u_plane0``
   * - static drop, VDDPLL and VSSPLL
     -
     -
     - 0.74%, 0.49%
   * - clock slew at register pins, TT
     - 26.2 ps
     - 31.2 ps
     - 27.8 ps
   * - port registers against the mean arrival (limit 44.45 ps)
     -
     -
     - 6.9 ps (SS), 8.4 ps (FF)
   * - line and branch coverage
     - 100%, 100%
     - 99.5%, 99.4%
     - 97.6%, 96.7%
   * - mutants killed, all and control
     - 100%, 95%
     - 93.3%, 100%
     - 96.7%, 85%
   * - power at TT
     - 66.5 mW
     - 7.6 mW
     - 289.3 mW with the blocks

In the flat run the core clock reached the top's registers 356.2 to
504.9 ps after the PLL output at SS and 227.8 to 323.5 ps at FF, the
partitions' registers 381.6 to 456.1 ps and 241.4 to 291.1 ps, and the map
engine's 347.1 to 429.0 ps and 222.6 to 272.7 ps. ``vox_clk`` arrived
447.3 ps (late) after the PLL output at SS and 280.7 ps at FF.

Not run in this closing run: ``make mutant-proofs``, which stands outside
``make signoff`` and whose map engine mutant 3 gives no answer (listed in
signoff/pending).

Hand-off
--------

``make handoff HANDOFF_AS_BUILT=1`` on the closing run's checkout and build
(1 min 8 s) collected the views and read each back:

.. code-block:: text

   handoff gds PASS
   manifest build/handoff/manifest.csv: 40 files, commit 8911c6197c6f (dirty), plane_part current, map_engine current, scan_converter current

The checkout counts as dirty only because the closing run had rewritten
runs/signoff.csv, its record, which the next commit holds.

Release runs
------------

``signoff run signoff/NAME.toml -j 8 --release`` on each level, on the
closing run's checkout and build, each with its own output folder, in turn
(runs/excerpts/\*_release.txt):

.. code-block:: text

   plane_part 602 s: SIGNOFF PASS plane_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   map_engine 983 s: SIGNOFF PASS map_engine: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   scan_converter 2068 s: SIGNOFF PASS scan_converter: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Each compared its figures with the record that the closing run wrote, and
the record check passed at every level. The release bars judge sign-off's
own items; the surviving mutants listed in signoff/pending under keys of
their own stand outside them.

CI
--

``.ci/run`` on a fresh clone of commit 1dbee20 with an empty ``HOME``:
9 passed, 0 failed, 18 min 56 s.

Repeat run, commit 805f22b
--------------------------

After the release, the pll_seen mutant proof and a check of the timing
views' corners (``view-corner-check``) were added, and nothing that builds
a layout changed. ``make signoff`` with eight threads on a fresh clone of
commit 805f22b, with an empty ``build/``, ended with status 0 in 77 min
47 s, beside formal proof runs on up to six other cores.

.. code-block:: text

   SIGNOFF PASS plane_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS map_engine: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS scan_converter: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   view corners plane_part: 42 clock arcs, 0 not faster at TT than SS and at FF than TT, FF at most 0.62 of SS: PASS
   view corners map_engine: 264 clock arcs, 0 not faster at TT than SS and at FF than TT, FF at most 0.63 of SS: PASS
   view corners scan_converter: 8 clock arcs, 0 not faster at TT than SS and at FF than TT, FF at most 0.61 of SS: PASS

The record that it wrote, runs/signoff.csv, is equal to the committed one
line for line, and the GDS of every level and the top's SPEF are equal byte
for byte to those of the closing run, so every figure above stands for this
commit as well. Sign-off took 634 s at the partition, 1,015 s at the map
engine and 2,371 s at the top, where DRC ran last.

``.ci/run`` on a fresh clone of commit 76cd8e2, which holds the mutant
proofs and this record's first part, with an empty ``HOME``: 9 passed,
0 failed, 18 min 19 s.
