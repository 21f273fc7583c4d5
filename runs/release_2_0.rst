Release 2.0: base respin with spare cells
=========================================

Release 2.0 is every level laid out again from RTL with the same outline,
floorplan and limits as release 1.1, with two changes. The status packet,
release 1.2's ECO, is folded into the parser's RTL, the model and the
testbench, and every level holds spare groups (specification, Spare cells)
so that a later fix can be made in metal alone. The partitions' and the map
engine's RTL are release 1.1's.

Spare groups
------------

``flow/lib/spares.tcl`` runs in each level's placement stage, after the scan
stitch and its incremental placement and one legalization, and before the
clock tree. Its plan stands in each level's setup: the group's content, the
30 um pitch, the 16 um fill distance, the clock and the areas kept clear.

.. list-table::
   :header-rows: 1

   * - level
     - groups (filled in)
     - cells
     - flops
     - area
     - share of cells
     - share of cell area
     - reach
   * - ``plane_part``
     - 18 (4)
     - 288
     - 36
     - 34.64 um2
     - 2.22% of 12,951
     - 1.71% of 2,023.4 um2
     - 17.95 um
   * - ``map_engine``
     - 22 (8)
     - 352
     - 44
     - 42.34 um2
     - 1.31% of 26,824
     - 0.84% of 5,054.3 um2
     - 14.34 um
   * - ``scan_converter``
     - 58 (9)
     - 928
     - 116
     - 111.62 um2
     - 4.98% of 18,646
     - 3.54% of 3,155.4 um2
     - 14.34 um

The shares count standard cells with taps and without fill, per level, so
the top's figures leave out its blocks. The top's share is the largest
because its logic lies in narrow strips and channels, where a 30 um square
holds little logic and still gets a group. Pictures with the groups marked
and every other cell left out: ``plane_part_spares.png``,
``map_engine_spares.png`` and ``scan_converter_spares.png``.

Every spare flop's clock was traced by ``make spare-reach-check`` back to its
level's core clock through buffers alone: 4 buffers in the partition, 6 in
the map engine and 15 to 17 at the top, no clock gate and no inverter on the
way (``build/checks/spare_reach.log`` lists each flop by leaf net).

Where the flow changed, and why
-------------------------------

The runs that decided the insertion, each from RTL at every level:

.. list-table::
   :header-rows: 1

   * - run
     - insertion
     - result
     - next
   * - 1
     - group at each 30 um square's centre or the nearest room to it, on
       global placement positions; fill distance 20 um
     - the top got 133 groups, 71 of them filled in, piled up in rows
       above and below the map engine: cells that global placement left in
       the map engine's 8 um gap, where no row stands, each took a group at
       the same room. The top's hold stage stopped at -6.3 ps
       (``u_pll_control.u_request_sync.first_stage``/SI at FF), after a swap
       of that register to SL for its D pin.
     - insert on legal positions, at the room nearest the centre of the
       square's logic; the hold stage undoes a register swap that costs
       another of its data pins
   * - 2
     - as run 1, on legal positions, at the centre of each square's logic
     - 14, 19 and 48 groups; every level closed in the flow. The top's
       reach was 26.22 um, set by a repair inverter (``remap4949``) in the
       east strip that did not exist at insertion. The map engine read
       +0.44 ps of setup in the flow and -0.05 ps in sign-off (below).
     - fill distance 16 um, leaving 9 um for the moves of legalization
       and repair; tie nets named apart from their cells, which one
       netlist reader refused
   * - 3
     - fill distance 16 um
     - 18, 22 and 53 groups, reach 17.95, 14.34 and 16.07 um. The top's
       check after the hold swaps failed in bypass and shift at FF:
       ``pll_locked`` -20.96 ps.
     - ``port_hold.tcl`` (below)
   * - 3, port hold
     - as run 3
     - three buffers ahead of ``pll_locked``'s port buffer, +12.0 ps; the
       top's flow check passes in every mode
     - the first clean ``make signoff``
   * - 4, clean run on ee30383
     - as run 3
     - SIGNOFF PASS at every level (setup +14.2, +1.3 and +33.7 ps, hold
       +8.4, +5.3 and +7.1 ps), but two project checks failed: the map
       engine's utilization, 60.96% against 60%, and the top's clock slew,
       52.8 ps at TT on 30 pins of the combine against 50 ps
     - below
   * - 5
     - as run 3; map engine routes with ``-few_cells``, top clock gates
       over 16 registers take ICGx5
     - map engine 60.37%, top slew 48.4 ps; the top, synthesized again on
       the map engine's new views, put the core reset's synchronizer in
       the upper repeater bay, 58.8 um from the nearest group
     - logic out of the bays
   * - 5, bays as a region
     - the bays a placement region of their own
     - the scan inputs' port buffers for the partitions, which stand in
       the lower bay below their pins, were pushed out of the channel:
       -99.8 ps at the tree on ``scan_in[7]``; dropped
     - move logic instead
   * - 6
     - logic that the first legalization leaves in a bay moves to the
       nearest other row (5 cells), before the spare groups
     - reach 15.31 um, clock slew 42.2 ps at TT, top flow setup +11.9 ps,
       hold +3.7 ps; the forwarded clock stood 36.6 ps from the farthest
       voxel port flop at SS against 30 ps
     - a leaf for the port flops
   * - 7
     - the 27 voxel port flops on a leaf of their own, with vox_clk's twin
       beside its buffer
     - forwarded clock 7.9 and 4.8 ps at SS and FF, reach 14.34 um, clock
       slew 44.4 ps at TT, top flow setup +10.8 ps, hold +3.8 ps
     - the closing run

In bypass, ``clk_ref`` clocks the core tree through the static mux, so
``pll_locked``'s hold is timed against the mean arrival of the core tree.
Its own register stands on the reference tree, which on this layout
arrives 96 ps earlier at FF (212 against 308 ps), against 55 ps on release
1.1 (235 against 290 ps). The mode stage repairs bypass hold with every mode
and both corners loaded, and in that session the port read no miss; a
session of bypass at FF alone read -24.2 ps on the same global routes, and
the tool's repair there mended it. ``port_hold.tcl`` therefore times each
mode at FF alone after the hold swaps and buffers an output port that is
still under the 9 ps aim, as long as its setup slack at SS keeps room, and
routes the touched nets again (0 violations).

The first clean run's misses
----------------------------

The map engine's routed area rose from 59.3% of its core after the tree to
60.96%, against 59.7% in release 1.1. Setup repair on global routes, which
in this tool resizes every cell for slack and area when any end fails,
answered a miss of a few picoseconds with 243 buffers and 1,252 cells sized
up. The spares themselves are 0.5% of the core. With ``-few_cells`` only the
cells of failing paths change, and the block ends at 60.37%. A cap with
``-max_utilization 60`` stopped the repair with an error instead.

Six of the combine's stage gates drove their 31 registers with no buffer
below them, which release 1.1's tree had put there. ICGx5 has the same
clock pin as ICGx4 and a stronger output, and the worst register read 48.4
ps at TT after the swap.

Run 6's tree spread the 27 voxel port flops over three leaves, whose
arrivals at SS were 459, 438 and 418 ps, with spare flops of the port's
region among them. The forwarded clock follows a twin of one leaf buffer,
so it stood 36.6 ps from the flops of the earliest leaf. Release 1.1's tree
had put them on one leaf by chance. The clock script now gives them a leaf
of their own, a twin of ``vox_valid``'s leaf buffer on the same branch,
placed at their centre, and puts vox_clk's twin beside it.

The map engine's closest path
-----------------------------

Run 2's map engine missed setup in sign-off by 0.05 ps, on an input port:

.. code-block:: text

   fail setup/func/SS: -5.2e-05 ns (at least 0), ring_claim_plane[3] to ring_claim_plane_reg[3]$_DFF_P_/D

The port's budget counts from the mean clock arrival at the block's
registers (integration notes, Port budgets), here a gated register clocked at 168 ps,
while the port register's own clock arrives at 147 ps, so the port keeps 21
ps less than its 178 ps. Input buffer and three hold buffers take 115 ps of
what is left. The same path shape set release 1.1's +2.5 ps. Run 3, with
three more groups in the map engine and nothing else changed there, read
+2.42 ps in the flow and +1.27 ps in sign-off, and the closing layout, whose
route stage repairs failing paths only, reads +1.22 ps in the flow and
+0.002 ps in sign-off. So the map engine closes by a hair and moves with any
change to its placement. Its margin fell by more than half: the closest
paths are port paths whose budget is fixed by the specification, the
flow's ECO cannot speed their hold buffers without breaking hold at FF, and
the 60% target leaves no room for the wider repair that gave +1.27 ps.

First closing run
-----------------

``make signoff`` with eight threads on a fresh clone of commit f997be7,
with an empty ``build/``, rebuilt every level in 10 minutes and ran
sign-off and the project's checks in 70 more; it ended with status 2
(runs/excerpts/release_2_0_first_closing.txt):

.. code-block:: text

   SIGNOFF PASS plane_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS map_engine: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL scan_converter (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
   fail port_skew/func/SS/clk_core: 0.049042 ns (at most 0.04445), u_voxel_port.skid[2]$_DFFE_PP_/CLK at 0.3911, mean 0.4402; 9 of 60 port registers over

Every project check passed (flat timing, clock slew, forwarded clock skew,
scan flush, four-state reset on RTL and netlist, utilization, channels,
SLVT, feed points, view corners and spare reach). The layouts were the same
as those of the working build, DEF for DEF.

The first reading blamed run 7's fix: the 27 voxel output flops left
``vox_valid``'s leaf for one of their own, and the ``vox_ready`` registers
might have shared that lightened leaf. A layout that put the output flops
on ``vox_valid``'s leaf instead (14 moved) kept the forwarded clock within
13.9 and 8.9 ps at SS and FF, but sign-off's clock check still read the
skid registers 49.8 ps early at SS (``u_voxel_port.skid[12]`` at 389.2 ps
against a mean of 439.0 ps), so their early arrival comes from their own
leaves and that change was not kept. A second layout on the working build gave the 27 ``vox_ready``
registers (``u_voxel_port.skid*``) a leaf of their own beside them, a twin
of the output flops' leaf on the same branch. Sign-off's clock and slack
checks on it passed, the port skew among them (setup +27.8 ps, hold
+3.0 ps), and the forwarded clock stood 8.1 and 4.8 ps from its flops. But
its spare reach was 27.01 um, set by a repair inverter (``remap4528``) that
the route stage's repair made after the groups were placed. That change is
not in the flow, and no clean run was made of it. The same leaf with a fill
distance of 14 um at the top gave 67 groups and a reach of 24.17 um, again
set by a repair inverter (``remap4971``), but a clock slew of 58.8 ps at TT
at a trunk repeater (``clkbuf_reach_114``), so it was not kept either.
Repair inverters made after the groups are placed keep setting the top's
reach, and each new layout moves the top's tree. The next step is a spare
pass after the route stage's repair that adds a group for any logic cell
over 20 um from every group, legalized with the routed cells locked and
routed incrementally, together with the skid registers' leaf, then a
clean ``make signoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.1
   * - ``plane_part`` setup, hold
     - +14.2 ps, +8.4 ps
     - +6.5 ps, +9.3 ps
   * - ``map_engine`` setup, hold
     - +0.002 ps, +6.2 ps
     - +2.5 ps, +5.3 ps
   * - top setup, hold
     - +16.4 ps, +8.6 ps
     - +32.4 ps, +5.0 ps
   * - utilization, partition and map engine
     - 54.38%, 60.37%
     - 54.16%, 59.71%
   * - static IR drop, top
     - 1.23% VDD, 0.97% VSS
     - 1.23% VDD, 0.94% VSS
   * - static IR drop, partition and map engine
     - 0.45%, 0.28%
     - 0.45%, 0.30%
   * - clock slew at TT, top, partition, map engine
     - 44.4, 37.2, 39.1 ps
     - 45.7, 44.8, 45.1 ps
   * - forwarded clock skew at SS and FF
     - 7.9 and 4.8 ps
     - 5.1 and 2.3 ps
   * - top port skew at SS, clk_core
     - 49.0 ps (limit 44.45)
     - within 6.9 ps

The map engine's setup margin fell by more than half (above). The top's
fell from +32.4 to +16.4 ps, on the path from ``vox_ready`` into the voxel
port flops (``u_voxel_port.vox_row_y[2]``), the top's tightest by design.
The port's region now holds a spare group (DR14) and run 7 moved those
flops' clock; the 16 ps were not traced further. Of the top's 58 groups, 25
joined a placement region: 16 the output FIFO's, 8 the voxel side's and 1
the voxel port's. The block benches of
release 2.0 give each block's power from its own workload run, so the
partition reads 68.5 mW where the top bench's activity gave 66.6 mW.

CI (``.ci/run``) on a fresh clone of f997be7 with an empty ``HOME``: 9
passed, 0 failed, 19 min 44 s.

Every voxel port flop
---------------------

The requirements ask for the forwarded clock within 30 ps of the voxel port
flops' clock arrival. The project's check compared ``vox_clk`` with the 27
flops that launch the voxel outputs only, and the registers that
``vox_ready`` reaches, the skid registers that sign-off's port skew found
early, were never measured. The check now also follows ``vox_ready``
forward to every register it reaches (run record Checks, Forwarded clock
skew). Run on the release 2.0 layout first, rebuilt from commit 2def0c9,
whose flow is that of the first closing run, it found 55 voxel port flops
and failed at SS:

.. list-table::
   :header-rows: 1

   * - layout
     - SS
     - FF
     - worst flop
   * - release 2.0, commit 2def0c9
     - 41.1 ps, FAIL
     - 28.0 ps
     - ``u_voxel_port.skid[2]``
   * - after the change, commit 67ed671
     - 8.3 ps
     - 5.2 ps
     - ``u_voxel_port.skid[16]``

On the release 2.0 layout the 27 launching flops stood within 7.9 ps of
``vox_clk`` at SS, while ``skid_valid`` and most of the skid registers
arrived about 41 ps before it (416.0 ps late arrival against 457.1 ps).

The change is the one tried on the working build of the first closing run,
with a cure for the spare reach that it broke:

- The clock step follows ``vox_ready`` forward through combinational cells
  to the registers it reaches, and hangs those not on the output flops'
  leaf (the 26 skid registers, ``skid_valid`` and ``credit_return``, 28 in
  all, none behind a clock gate) on a twin of ``vox_valid``'s leaf buffer
  on the same branch, beside them. The leaf buffer that they left
  (``clkbuf_leaf_91_net3266``) drove nothing more and went with its net.
- The route stage's repair had again made an inverter (``remap4447``)
  27.41 um from every spare group. After that repair, each level now adds a
  group for any logic cell farther than 20 um from every group, at the
  nearest room, legalized with the repair's cells before detailed routing;
  its flops join the leaf of the nearest register that the ungated core
  clock reaches through buffers alone, since the tree is built by then. The
  top added one group (59 in all), the blocks none, and the blocks'
  layouts stayed the same, DEF for DEF.

One working-build run checked it (sign-off's slack, clocks and electrical
checks on the top: setup +32.5 ps, hold +4.2 ps, port skew 13.2 ps at SS),
and a clean run followed.

A first attempt at that build ran ``make -j 3`` from an empty ``build/``.
The top's synthesis then read the partition's own views and the map
engine's placement estimates, which existed at that moment, and the top's
hold stage stopped on -189 ps of setup at the map engine's ports. The
Makefile now builds the blocks first and the top in a make of its own.

Closing run
-----------

``make signoff`` with eight threads on a fresh clone of commit 67ed671,
with an empty ``build/``, rebuilt every level and signed it off in 50
minutes 27 seconds, with status 0 (``runs/excerpts/release_2_0_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS plane_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS map_engine: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS scan_converter: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every project check passed. The layouts are those of the working build,
DEF for DEF, and the blocks' are those of the first closing run.

.. list-table::
   :header-rows: 1

   * - figure
     - closing run, 67ed671
     - first closing run, f997be7
   * - top setup, hold
     - +32.5 ps, +4.2 ps
     - +16.4 ps, +8.6 ps
   * - top port skew of ``clk_core`` at SS, TT, FF
     - 13.2, 9.5, 7.2 ps (limit 44.45)
     - 49.0, 38.4, 32.8 ps
   * - forwarded clock at SS and FF, every voxel port flop
     - 8.3 and 5.2 ps over 55 flops
     - 41.1 and 28.0 ps over 55 flops on the rebuild from 2def0c9 (output
       flops alone 7.9 and 4.8)
   * - top clock slew at TT, project check
     - 42.2 ps
     - 44.4 ps
   * - top spare groups, reach
     - 59, 14.20 um
     - 58, 14.34 um
   * - top cells, cell area
     - 19,075, 3,199.2 um2
     - 18,646, 3,155.4 um2
   * - static IR drop, top
     - 1.23% VDD, 0.97% VSS
     - 1.23% VDD, 0.97% VSS
   * - flat timing, SS func registers
     - setup +14.0 ps, hold +19.7 ps
     - setup +14.0 ps, hold +23.7 ps
   * - blocks
     - unchanged: setup +14.2 and +0.002 ps, hold +8.4 and +6.2 ps
     - the same

The top's hold margin fell from +8.6 to +4.2 ps, at the hold repair's
4 ps aim, and its setup rose by 16 ps; neither was traced further. Of the
55 flops, the launching ones stand within 7.5 ps of ``vox_clk`` at SS and
the ``vox_ready`` registers within 8.3 ps.

The release runs (``signoff run --release -j 8``) on this build, each with
its own output folder, gave SIGNOFF PASS on ``plane_part`` (27 passed,
302 s), ``map_engine`` (26 passed, 663 s) and ``scan_converter`` (29
passed, the record check among them, 1,352 s). ``make handoff`` on the same
layouts wrote and read back 40 files. CI (``.ci/run``) on a fresh clone of
commit 686f050 with an empty ``HOME``: 9 passed, 0 failed, 12 min 6 s.
After 67ed671 that commit changes the Makefile, which now builds the
blocks before the top in a make of its own, and documents and records. The
closing run's serial make built the levels in that order too, and the
working build, made blocks first, holds the same layouts, DEF for DEF.

What was checked and what was not
---------------------------------

- Run for the first closing run: that run, CI, the spare checks' bad
  inputs (run record Spare checks), ``make handoff`` on its working build,
  the mutant draws of every level (``tb/README.rst``,
  ``tests/mutants/README.rst``), and its release runs: SIGNOFF PASS on
  ``plane_part`` and ``map_engine`` and SIGNOFF FAIL on ``scan_converter``
  on the port skew alone.
- Run for the closing run: the forwarded clock check on the rebuilt
  release 2.0 layout (its failure on a bad input), one working-build
  layout with sign-off's slack, clocks and electrical checks on the top,
  the closing run, its release runs, ``make handoff`` and CI, each above.
  The RTL did not change between the two runs, and the benches only in a
  comment; sign-off's mutant checks on the default draws passed in the
  closing run, and the draws of seeds 11 to 13 were not run again.
- Not run: ``make mutant-proofs`` as a whole (each proof was run on its own
  from a scratch copy), extra DRC draws of windows, and release 2.1.
