# Volume scan converter

The volume scan converter turns detected echo samples of a cardiac 4D
ultrasound scan into a Cartesian grid of 8-bit voxels. Samples arrive on a
64-bit AXI4-Stream, are held in a ring of eight elevation planes in SRAM, and
are read back through a separable four-tap windowed-sinc filter in range,
azimuth and elevation, one voxel per cycle at 1.125 GHz. The block is built on
ASAP7 in three levels: the top `scan_converter`, four hardened `plane_part`
partitions and one hardened `map_engine`, with the imaging PLL as a black box.

![Routed top](runs/scan_converter_small.png)

The design is described in `doc/specification.rst` (the plan of record),
`doc/interface.rst` (ports and the outcome wherever requests meet) and
`doc/design_review.rst`. Run records are in `runs/`.

## Release 2.0

Release 2.0 is a base respin. The status packet of release 1.2 (a
header-only packet of type 7 that clears the sticky `status_error` in stream
order; specification, Stream packets, Status) is folded into the parser's
RTL, the model and the testbench, and every level is laid out again from RTL
with spare groups designed in, so that a later fix can be made in the metal
layers alone (release 2.1). The outline, floorplan, block outlines and locked
limits are release 1.1's, and the partitions' and the map engine's RTL are
unchanged.

Each level holds groups of 16 spare cells (two inverters, two buffers, two
NAND2, two NOR2, an AOI22, an OAI22, an XOR2, an XNOR2, two plain
`DFFHQNx1` and the group's own ties), named `spare_*`, inputs tied and
outputs open, on a 30 um grid over its logic so that every logic cell lies
within 25 um of a group. They are inserted after the scan stitch and before
the clock tree, with a further group after the route stage's repair beside
any new logic more than 20 um from every group (the top adds one, the
blocks none). They stay out of halos, blockages, the repeater bays and the
clock trunk's corridor, and join the top's placement regions. Each spare flop is
clocked from the level's ungated core clock (specification, Spare cells;
pictures in `runs/*_spares.png`).

`make signoff` on a fresh clone of commit 67ed671, with an empty `build/`
and eight threads, rebuilt every level from RTL and signed it off in 50
minutes, with status 0: SIGNOFF PASS on `plane_part` (26 passed),
`map_engine` (25 passed) and `scan_converter` (28 passed), and every
project check passed. The release runs (`signoff run --release -j 8` on
each level of that build) gave SIGNOFF PASS on `plane_part` (27 passed,
302 s), `map_engine` (26 passed, 663 s) and `scan_converter` (29 passed,
the record check among them, 1,352 s). CI (`.ci/run`) on a fresh clone of
commit 686f050 with an empty `HOME`: 9 passed, 0 failed, 12 min 6 s.
`make handoff` hands off release 2.0's views.

The voxel port flops are the 27 flops that launch the voxel outputs and the
registers that `vox_ready` reaches. The top's clock step puts the launching
flops and the other `vox_ready` registers on leaves of their own beside
them, twins on the branch that also drives `vox_clk`, so the forwarded
clock stands within 8.3 ps at SS and 5.2 ps at FF of all 55, and sign-off's
port skew of `clk_core` is 13.2 ps at SS against 44.45 ps.

The map engine closes setup by 0.002 ps. Its closest paths are input ports
whose budget counts from the mean clock arrival at its registers, and with
the spare groups and the route stage's repair limited to failing paths,
which holds the block at its 60% utilization, release 1.1's +2.5 ps fell to
almost nothing (run record Release 2.0, The map engine's closest path). The
top's hold margin is +4.2 ps, against +5.0 ps in release 1.1.

| target | limit | release 2.0 | release 1.1 |
|---|---|---|---|
| sign-off, every level | SIGNOFF PASS | pass at every level (closing run); also under the release bars | pass; also under the release bars |
| `plane_part` timing, SS and FF | no negative slack | setup +14.2 ps, hold +8.4 ps | setup +6.5 ps, hold +9.3 ps |
| `map_engine` timing, SS and FF | no negative slack | setup +0.002 ps, hold +6.2 ps | setup +2.5 ps, hold +5.3 ps |
| top timing at SS and FF, every mode | no negative slack | setup +32.5 ps, hold +4.2 ps | setup +32.4 ps, hold +5.0 ps |
| static IR drop, top | 1.4% a rail | 1.23% on VDD at the elevation table, 0.97% on VSS at `u_plane0` | 1.23% on VDD, 0.94% on VSS |
| static IR drop, partition and map engine | | 0.45% and 0.28% | 0.45% and 0.30% |
| clock slew at every clock pin, project target | 50 ps at TT | top 42.2 ps, partition 37.2 ps, map engine 39.1 ps | top 45.7 ps, partition 44.8 ps, map engine 45.1 ps |
| forwarded clock against every voxel port flop, the `vox_ready` registers included | within 30 ps at SS and FF | 8.3 ps and 5.2 ps over 55 flops | 5.1 ps and 2.3 ps over the 27 output flops alone; the `vox_ready` registers were not measured |
| flat timing across the levels, register paths | no negative slack | SS func +14.0 ps setup, +19.7 ps hold; FF func +8.6 ps hold | SS func +11.2 ps setup, +19.3 ps hold; FF func +6.0 ps hold |
| `plane_part` utilization | 54% | 54.38% | 54.16% |
| `map_engine` utilization | 60% | 60.37% | 59.71% |
| spare reach, largest distance from a logic cell to its nearest group | 25 um | partition 17.95 um, map engine 14.34 um, top 14.20 um | no spares |
| spare groups (cells, share of the level's cells and cell area) | | partition 18 (288, 2.22%, 1.71%); map engine 22 (352, 1.31%, 0.84%); top 59 (944, 4.95%, 3.55%) | |
| spare flops | only flops off the chains besides the reset synchronizers and clock switch | 36, 44 and 118, counted apart by the placement check and the scan flush, each clocked from its level's ungated core clock | |
| channels between partitions | at most 12 um | 11.934 um and 10.53 um | the same |
| scan chains | every chain shifts through | 14 chains at the top, 21,499 scan flops | the same |
| status packet | every case passes in the top bench's twelve runs and fails on release 1.1's parser | 9 cases in runs 2, 5, 8 and 9, S1 and S2 among them | |
| recovery after a fabric reset (specification, Status), project check | every volume sent once comes out whole after the marker volume, with `status_error` set by then | the four runs of `make recovery-bench` pass on release 2.0's RTL; with the restart point inside an open volume the open-volume run fails | not run |
| line and branch coverage | 90% | `plane_part` 100% and 100%; `map_engine` 100% and 100% (own benches); top 97.6% and 96.7% | `plane_part` 100% and 100%; `map_engine` 99.5% and 99.4%; top 97.6% and 96.7% |
| mutants, default draw | 85% overall, 70% in control | `plane_part` 100% and 100%; `map_engine` 93.3% and 100%; top 96.7% and 85% | `plane_part` 100% and 95%; `map_engine` 93.3% and 100%; top 96.7% and 85% |

Open, in `signoff/pending`:

- surviving mutants without a killing test. In the default draws: the top's
  four of release 1.1 (the active geometry's clock gate, the row engine's
  `busy`, the input FIFO's `fabric_running` and the clock switch's
  `pll_seen`, the last two with formal proofs) and the map engine's 3 and
  21, both proved equivalent by `make mutant-proofs`. In the draws of seeds
  11 to 13: the partition's 25 (a negative index that the sign-off
  simulator wraps), the map engine's 16, 95 and 103, and the top's 12, 24,
  28, 92, 104 and 109, each with why no test within the specification
  reaches it (`tb/README.rst`, `tests/mutants/README.rst`). Every draw at
  every level passes the mutant bars.
- `make mutant-proofs` fails on one job: the older equivalence check of the
  map engine's mutant 3 still gives no answer within 900 s, while the two
  formal parts that now prove it pass.
- release 2.1, the metal-only change on the spare cells, is not made.

## Earlier releases

Releases 1.1 and 1.2 build from their own commits, each in a fresh clone
with an empty `build/`: `git checkout 8911c61` for release 1.1 and
`git checkout dd0821f` for release 1.2, then `make signoff`, which at those
commits rebuilds every level from RTL (and at dd0821f the ECO top from
release 1.1's routed top, `make eco-final`) and signs them off, and
`make handoff` (at dd0821f, `HANDOFF_TOP=release` for release 1.1's top).
The sections below describe them as released.

### Release 1.2

Release 1.2 adds the status packet: a header-only packet of type 7 that
clears the sticky `status_error` when the parser takes it, in stream order
(specification, Stream packets, Status). It is made as a functional ECO on
release 1.1's routed top, and the partitions and the map engine are release
1.1's own layouts. Release 1.1 still builds unchanged: its RTL, testbench,
constraints, scripts and targets are as they were, and the change lives in
`eco/` as patches that make applies to a copy of the sources. The ECO stage
(`flow/scan_converter/eco_functional.tcl`, with `scripts/eco_cone.py`)
synthesizes the patched top, finds `status_error` as the only changed
register, adds its new cone of 79 gates with 54 tap buffers and 18 repair
buffers, removes 11 dead gates, and routes 369 nets again, while no
released cell moves or changes size (run record `runs/release_1_2.rst`).

Release 1.2 is commit dd0821f (the documents and records that follow it
change nothing that is built). `make signoff` on a fresh clone of it, with
an empty `build/` and eight threads, rebuilt the three release levels from
RTL and the ECO top from them, and ended with status 0 in 120 min 8 s: SIGNOFF
PASS on `plane_part`, `map_engine` and `scan_converter` (release 1.1) and
on `scan_converter-eco` (release 1.2, 29 passed, with its frozen table and
goals), and every project check passed on both releases
(`runs/excerpts/scan_converter_eco_signoff.txt`). Release 1.2 is signed off
at every level. `make handoff` hands off the release 1.2 views.

| target | limit | release 1.2 | release 1.1 |
|---|---|---|---|
| top timing at SS and FF, every mode | no negative slack, no margin given away | setup +33.0 ps, hold +4.966 ps | setup +32.4 ps, hold +4.965 ps |
| frozen layout of the released top | ports, pins, pin order, outline, clock tree, placement | kept; 11 removed gates excepted | |
| ECO size, bounded by the patch's cone | at most 211 added, 132 removed, 0 resized, 0 moved, 740 nets rerouted | 151, 11, 0, 0, 369 | |
| equivalence with the resynthesized patched RTL | proved | proved | |
| static IR drop, top, VDD | 1.4% | 1.226% | 1.226% |
| status packet runs | pass | 7 of 7, each failing on the release 1.1 parser | |
| line and branch coverage, top | 90% | 97.6% and 96.7% | 97.6% and 96.7% |
| DRC in three more draws of windows at every level | no violation | none | |
| ECO wall time from the released database | | 1 min 37 s, against about 8 min for every level from RTL | |

Open, in `signoff/pending` beside the rows of release 1.1 below:

- surviving mutants of three more seed draws at every level (five in the
  partition, sixteen in the map engine, fourteen at the top, none in the
  status packet's logic). Every draw passed the mutant bars.
- two cases of the status packet's review that no bench run reaches: a
  fabric reset while packets still wait in the input FIFO, and a cut plane
  that waits for its ring slot. The specification states both.
- the status packet's seven runs are an extra bench. The mutant and
  coverage checks count it, the release bars do not.

The power figures of the documents now give both sign-off's power and the
power under the requirements' macro assumption alone. Sign-off adds the
assumed macro power to the SRAM Liberty's own clock power, so its figures
count each SRAM about twice (specification, Currents).

### Release 1.1

Release 1.1 is the design of commit 8911c61, handed over from its closing
run: `make signoff` on a fresh clone with an empty `build/`, eight threads,
76 min 54 s (run record `runs/release_1_1.rst`). In that one run every
level gave SIGNOFF PASS, `plane_part`, `map_engine` and `scan_converter`,
and every project check passed, so `make signoff` ended with status 0. The
release runs (`signoff run --release` on each level, same checkout and
build) gave SIGNOFF PASS at all three levels as well. The design is signed
off at every level. Seven surviving mutants stay listed in
`signoff/pending`: sign-off's mutant checks pass with them, and none has a
killing test. Two of them are proved equivalent, a third is proved equal
at the input FIFO's control ports, and four stand as weaknesses of the
tests. A repeat of `make signoff` on commit 805f22b, after the release, wrote
the same record and the same GDS at every level (`runs/release_1_1.rst`).

Closed since release 1.0 (run records Top clock slew at every clock pin and
Block outlines sized for the routed area):

- clock slew of 50 ps at TT at every pin of the top's tree: 45.7 ps, none
  of 6,014 pins over, against 107.8 ps and 87 pins. The tree's buffers and
  gates move to their loads, long nets are split, and the vertical channel
  has repeater bays.
- block utilization of 54% and 60%: 54.16% and 59.71% routed, against
  55.14% and 64.20%. The cores are sized for the routed area, the map
  engine's edges stand clear of the top's M7 straps, and the partition's
  east SRAMs' pins clear of its M5 straps.

Open, in `signoff/pending`:

- four surviving mutants without a killing test: two at the top (the
  active geometry's clock gate and the row engine's `busy`), the map
  engine's `slot_due` mutant (the equivalence checker gives no answer) and
  the partition's `valid` mutant. Each is argued in `tb/README.rst`, and
  none is shown to change a port within the specification.
- the input FIFO's `fabric_running` mutant, which a formal proof shows
  equal to the design at `s_axis_tready` and `word_valid` under the
  specified clocks and different with a core clock under half the fabric
  period. Its word bits are equal by argument only, so it stays listed.
- two equivalent mutants, listed with their proofs: the map engine's
  window-group mutant, and the clock switch's `pll_seen` mutant, which a
  formal proof in `make mutant-proofs` shows equal to the design at the
  switch's ports (`pll_active` whenever its only reader is out of reset)
  for any `rst_n` pulse of the specified eight reference edges (also of
  three), and different for pulses of two.

Release 1.0 (commit e27cdd6, frozen block outlines, run record
`runs/release_1_0.rst`) gave SIGNOFF PASS at every level, in one
`make signoff` on a clean clone of 491e374, and failed the project's
utilization and clock slew checks.

RTL freeze is declared: the RTL and the outline of 405 x 270 um (3:2, on
the site and row grid, die area 109,350 um2) are fixed, and the blocks'
outlines follow from their netlists: 141.426 x 113.13 um for `plane_part`
and 68.958 x 128.52 um for `map_engine`. A later RTL change needs a reason
from a report, a review or a failing test.

The planned size is the design as built: 80,439 synthesized standard cells
in all (11,032 in each partition, 23,027 in the map engine, 13,284 at the
top) and 87,677 placed, against the requirements' estimate of about
123,000, with
`RANGE_LANES` at 4, the top of its range. The partition is about half its
estimate because its state lives in its ten SRAMs (specification, Levels
and sizes).

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained workload | at least 0.9375 voxels per cycle | 0.9645 | bench run `test=workload`, closing run |
| throughput, `vox_ready` high, no refill | exactly 1 | 1.000 | bench run `test=steady`, closing run |
| issue to combine latency | at most 13 cycles, equal in all partitions | 11, RTL assertion on every run | bench, closing run |
| `plane_part` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +6.5 ps, hold +9.3 ps; also under the release bars | closing run and release run, `runs/excerpts/plane_part_signoff.txt` |
| `map_engine` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +2.5 ps, hold +5.3 ps; also under the release bars | closing run and release run, `runs/excerpts/map_engine_signoff.txt` |
| `scan_converter` sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed), also under the release bars (29 passed) | closing run and release run, `runs/excerpts/scan_converter_release.txt` |
| top timing at SS and FF, every mode | no negative slack | setup +32.4 ps, hold +5.0 ps | closing run |
| static IR drop, top | 1.4% a rail | 1.23% on VDD at the elevation table, 0.94% on VSS at `u_plane0` | closing run |
| static IR drop, top plus worst block | 2% a rail | at most 1.68% on VDD and 1.39% on VSS | the figures above and the partition's 0.45% and 0.44% |
| static IR drop, PLL pair | 1.4% | 0.74% and 0.49% | closing run |
| clock slew at register pins | 60 ps at TT | top 27.8 ps, partition 26.2 ps, map engine 31.2 ps | closing run |
| clock slew at every clock pin, project target | 50 ps at TT | top 45.7 ps, partition 44.8 ps, map engine 45.1 ps; no pin over | `make clock-slew-check`, closing run |
| flat timing across the levels | no negative slack on register paths | SS func +11.2 ps setup, +19.3 ps hold; FF func +6.0 ps hold; every mode passes | `make flat-timing`, closing run |
| forwarded clock against the voxel output flops | within 30 ps at SS and FF of every voxel port flop | 5.1 ps and 2.3 ps over the 27 output flops; the `vox_ready` registers were not measured | `make clock-skew-check`, closing run |
| `plane_part` utilization | 54% | 54.16% | `make utilization-check`, closing run |
| `map_engine` utilization | 60% | 59.71% | `make utilization-check`, closing run |
| channels between partitions | at most 12 um | 11.934 um and 10.53 um | `make channel-check`, closing run |
| SLVT share at each level | at most 35% | pass | `make slvt-check`, closing run |
| scan chains | every chain shifts through, none ends on a synchronizer's first stage | 14 chains at the top, 21,499 scan flops | `make scan-flush`, closing run; sign-off crossings |
| line and branch coverage | 90% | `plane_part` 100% and 100%; `map_engine` 99.5% and 99.4%; top 97.6% and 96.7% | closing run |
| mutants | 85% overall, 70% in control | `plane_part` 100% and 95%; `map_engine` 93.3% and 100%; top 96.7% and 85%; four survivors listed as weaknesses, two as proved equivalent, one as proved equal at its control ports | closing run, `tb/README.rst`, `signoff/pending` |
| hand-off views | every view present and read back | 40 files, `make handoff` passes | closing run's checkout |

All figures in the table come from the closing run on commit 8911c61
(`runs/release_1_1.rst`). Timing figures rest on the SRAMs' typical-only
timing view under a 10% derate, so they are estimates. The power and IR
figures rest on sign-off's macro power, the SRAM Liberty's clock energy with
the requirements' 3 and 1.5 mW a macro added on top, so they are estimates
too. The IR drop was signed off at that current, which is higher than the
requirements' assumption alone (the specification's Currents section gives
both). Chip integration is described in `doc/integration.rst`.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, together with OpenROAD, KLayout,
Verilator, Python 3 and pytest. The ASAP7 platform is read from `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: bench, coverage and mutants at every level (each block with its own bench), model tests, the recovery bench, the partition's flow through global placement with its checks and equivalence, and the early sign-off runs |
| `make plane_part-final`, `make map_engine-final` | a block from RTL to GDS, with its spare groups, LEF, Liberty at three corners, netlist and parasitics |
| `make scan_converter-final` | the top from RTL to GDS on the blocks' views, with its spare groups, LEF, Liberty at three corners, netlist and parasitics |
| `make spare-pictures` | a picture of each level's routed layout with the spare groups marked and the other cells left out |
| `make recovery-bench` | the top bench's four runs of the recovery after a fabric reset (specification, Status), on the RTL with the core on `ref_clk` |
| `make checks` | the project's own checks: the recovery bench, four-state reset, SLVT share, scan flush, forwarded clock skew, channel widths, flat timing, block utilization, clock slew, sign-off feed points, timing views falling from SS to FF, spare reach |
| `make mutant-proofs` | equivalence and formal proofs of surviving mutants, each with a control mutant that must differ (`tb/README.rst`); a proof that gives no answer fails the target (`signoff/pending`) |
| `make handoff` | every level's views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode), the PLL's views and a manifest in `build/handoff`, each read back; `HANDOFF_AS_BUILT=1` takes `build/` as it is |
| `make signoff` | every level to GDS, sign-off on each level (writing `runs/signoff.csv`), then the project's checks; passes only with SIGNOFF PASS on all three and every check; `RELEASE=1` runs sign-off under the release bars |
| `signoff run signoff/NAME.toml` | sign-off of one level (`plane_part`, `map_engine`, `scan_converter`) |
| `make eco-sources`, `make eco-synth` | for a later ECO on the released top: the sources with the patches of `eco/` applied in `build/eco/src`, and their synthesis |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

`build/` holds every generated file and is never committed.
