Release 1.0
===========

Release 1.0 is the design of commit e27cdd6: the blocks on their frozen
outlines, the top with the hold stage of e4f6a25, and the tests, proofs and
records that came after it. Its closing run is ``make signoff`` on a clean
checkout, a fresh clone with an empty ``build/`` outside the project folder,
with eight threads. The later commits change only records and documents.

Closing run, commit 491e374
---------------------------

The design of e27cdd6 was signed off again in one piece: ``make signoff``
with eight threads on a fresh clone of commit 491e374, whose later commits
change only records and documents, with an empty ``build/`` outside the
project folder. It took 74 min 14 s of wall time, and every level gave
SIGNOFF PASS in the same run. The make target then failed on the project's
checks, on utilization and clock slew alone. The record that the run wrote,
runs/signoff.csv, equals the committed one.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 73 s      (plane_part)
   PASS  drc          3 of 3 items passed, 501 s
   PASS  ir           2 of 2 items passed, 519 s
   SIGNOFF PASS plane_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        30 of 30 items passed, 134 s     (map_engine)
   PASS  drc          3 of 3 items passed, 830 s
   PASS  ir           2 of 2 items passed, 872 s
   SIGNOFF PASS map_engine: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        63 of 63 items passed, 388 s     (scan_converter)
   PASS  ir           4 of 4 items passed, 1223 s
           drop/VDD 1.2406 % (at most 1.4), 8.68 mV at clkbuf_leaf_0__04800_ (380.781, 184.41)
           drop/VSS 1.1364 % (at most 1.4), 7.96 mV at u_plane1 (306.126, 56.96)
           drop/VDDPLL 0.74114 %, drop/VSSPLL 0.49471 %
   PASS  drc          3 of 3 items passed, 2240 s
   PASS  levels       2 of 2 items passed, 0 s
   figures: ... power_mw=288.81 period_ns=8 setup_slack_ns=0.01374 hold_slack_ns=0.001235 ...
   SIGNOFF PASS scan_converter: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   make checks:
   utilization: FAIL (plane_part 55.14%, map_engine 64.20%)
   clock slew scan_converter typical func: worst 107.8 ps at clkbuf_leaf_67_net3651/A, 87 of 5678 pins over 50 ps: FAIL
   every other project check: PASS, with the figures of the run below
   sign-off not passed: checks

The figures of each level are those of the earlier closing run below,
which this run repeats byte for byte in the layouts.

Closing run, commit e27cdd6
---------------------------

``make signoff`` built every level from its RTL, ran sign-off on each level
in turn and then the project's checks, in 57 min 43 s of wall time. The
blocks' sign-off figures equal those of the closing run of f3c37c7, and the
top's those of the top run on e4f6a25, which the committed record holds.

The partition's step did not run. Its sign-off refused the output folder,
which held files from a stopped run: a first start of this closing run was
stopped by mistake 12 min 50 s in, its build folder was emptied and the run
started again, but the stopped sign-off process wrote for another minute into
the new folder. Without the partition's report, the top's ``levels`` check
failed and the top's power and drop left out the partitions' own power. So
the partition's sign-off was run next on the same build (8 min 37 s), and
then the top's ``ir``, ``power`` and ``levels`` checks again, with ``--only``
and ``--record`` (9 min 33 s).

.. code-block:: text

   SIGNOFF ERROR: .../signoff/plane_part holds files that signoff did not write; give another --out
   SIGNOFF PASS map_engine: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   FAIL  levels       1 of 2 items passed, 0 s
           fail plane_part: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL scan_converter (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

   partition, run next on the same build:
   SIGNOFF PASS plane_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

   top, ir, power and levels again:
   PASS  power        4 of 4 items passed, 174 s
   PASS  ir           4 of 4 items passed, 570 s
           drop/VDD 1.2406 % (at most 1.4), 8.68 mV at clkbuf_leaf_0__04800_ (380.781, 184.41)
           drop/VSS 1.1364 % (at most 1.4), 7.96 mV at u_plane1 (306.126, 56.96)
           drop/VDDPLL 0.74114 %, drop/VSSPLL 0.49471 %
   PASS  levels       2 of 2 items passed, 0 s
   figures: power_mw=288.81

.. list-table::
   :header-rows: 1

   * - figure
     - ``plane_part``
     - ``map_engine``
     - ``scan_converter``
   * - setup at SS, func
     - +17.3 ps
     - +3.5 ps
     - +13.7 ps
   * - hold, worst mode and corner
     - +5.6 ps (FF)
     - +3.9 ps (FF)
     - +1.2 ps (bypass and shift, FF)
   * - static drop, VDD and VSS
     - 0.45%, 0.44%
     - 0.24%, 0.30%
     - 1.24% at a clock buffer in the east strip, 1.14% at ``u_plane1``
   * - static drop, VDDPLL and VSSPLL
     -
     -
     - 0.74%, 0.49%
   * - clock slew at register pins, TT
     - 33.6 ps
     - 30.4 ps
     - 45.0 ps
   * - port registers against the mean arrival (limit 44.45 ps)
     - 3.7 ps (SS)
     - 6.8 ps (SS)
     - 22.3 ps (SS), 30.2 ps (FF)
   * - line and branch coverage
     - 100%, 100%
     - 99.5%, 99.4%
     - 97.6%, 96.7%
   * - mutants caught, all and control
     - 100%, 95%
     - 96.7%, 100%
     - 96.7%, 85%

The project's checks in the same run:

.. code-block:: text

   pass  RESET CHECK on the RTL, cases func, func_running, bypass, shift, and on the netlist, cases func, func_running, bypass
   SLVT share PASS (limit 35% of cells)
   scan flush scan_converter PASS: 14 chains, 21499 scan flops
   forwarded clock skew slow PASS: 9.6 ps ... (limit 30 ps); fast PASS: 7.3 ps
   channel widths PASS: 4 channels, limit 12 um (11.988 um and 10.530 um)
   flat timing slow func registers setup 16.2 ps hold 17.5 ps, with ports setup 16.2 ps hold 17.5 ps PASS
   flat timing fast func registers setup 364.1 ps hold 2.9 ps, with ports setup 133.8 ps hold -16.0 ps PASS
   utilization plane_part: 55.14% of the core, target 54% FAIL
   utilization map_engine: 64.20% of the core, target 60% FAIL
   clock slew scan_converter typical func: worst 107.8 ps at clkbuf_leaf_67_net3651/A, 87 of 5678 pins over 50 ps: FAIL
   pass  signoff/scan_converter.toml [power] matches build/scan_converter/power_sources.toml
   sign-off not passed: plane_part scan_converter checks

Flat timing judges register paths. Its port hold at FF (-16.0 ps) is the flat
run's reading of the top's port paths, which it reports and does not judge;
the top's sign-off judges them against the port budgets and passes.

Hand-off
--------

``make handoff`` on the same checkout (50 s) collected 40 files, read each
back and passed. Run while the record runs had changed ``runs/signoff.csv``
in the checkout, its manifest named commit e27cdd6 with the tree dirty. Run
again once the record equalled the committed one, it names the commit with
the tree clean, with the same files.

.. code-block:: text

   pass  hand-off: all 40 files present in build/handoff
   pass  bumps: 127 bumps on 293 feed points, VDD 157, VSS 136
   handoff abstracts PASS
   handoff timing scan_converter func PASS: slow setup 3.6 hold 17.5, typical setup 92.6 hold 10.8, fast setup 139.8 hold 2.9 ps
   handoff gds PASS
   manifest build/handoff/manifest.csv: 40 files, commit e27cdd6f5398 (clean), plane_part current, map_engine current, scan_converter current

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran on each level in turn, in
the same checkout and on the same build, each with its own output folder
and eight jobs. The release bars compare each level's main figures with the
committed record (within 2%) and allow nothing of sign-off's own to stay
open. The project's open targets and mutants stand in ``signoff/pending``
under names of the project's own, outside sign-off's items, so the bars do
not judge them.

.. code-block:: text

   plane_part     602 s  SIGNOFF PASS plane_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
                         PASS  record       16 of 16 items passed, 0 s
   map_engine     941 s  SIGNOFF PASS map_engine: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
                         PASS  record       16 of 16 items passed, 0 s
   scan_converter 2042 s  SIGNOFF PASS scan_converter: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
                         PASS  ir           4 of 4 items passed, 985 s
                         PASS  drc          3 of 3 items passed, 2036 s
                         PASS  levels       2 of 2 items passed, 0 s
                         PASS  record       17 of 17 items passed, 0 s

Every level gives SIGNOFF PASS under the release bars, with the closing
run's figures (top setup +13.7 ps, hold +1.2 ps). The whole lines are in
``runs/excerpts/*_release.txt``. The release runs took 59 min 45 s in all.

Not run: ``make signoff RELEASE=1`` as one target, since the release runs
were started by hand on the closing run's build; the project's checks under
the release runs, whose inputs had not changed since the closing run; and
``make mutant-proofs``, which is outside ``make signoff`` and was run on its
own (it fails on the map engine's mutant 3, as listed). The map engine's
own hold margin is 3.9 ps, under the 4 to 6 ps that flat timing takes from
a block, and flat timing of the same layouts passes with +2.9 ps at FF.
``.ci/run`` passed 9 of 9 steps on a clone of commit 72600fe with an empty
HOME (19 min 13 s).

The record of figures (``runs/signoff.csv``) that the closing run wrote
equals the committed one line for line, so the closing run reproduced the
earlier runs' figures exactly.
