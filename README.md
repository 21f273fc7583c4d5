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

## Release 1.0

Release 1.0 is the design of commit e27cdd6, handed over from its closing
run: `make signoff` on a clean checkout (run record `runs/release_1_0.rst`).
The design is **not signed off as a whole**. On this commit's layouts every
level gives SIGNOFF PASS, but two project targets stay open, on which
`make signoff` fails, and six surviving mutants stand as weaknesses, all
listed in `signoff/pending`.

The first closing run built every level from its RTL on a clean checkout,
but the partition's step did not run, because a stopped earlier run had
left files in its sign-off folder. A second closing run, `make signoff` on
a fresh clone of commit 491e374 (the same design; the later commits hold
records and documents), gave SIGNOFF PASS at `plane_part`, `map_engine`
and `scan_converter` in one run of 74 min 14 s, with the figures below,
and failed on the project's checks for utilization and clock slew alone.
The release runs (`signoff run --release`
on each level, same checkout and build) give SIGNOFF PASS at `plane_part`,
`map_engine` and `scan_converter`, each in one run, with the figures of the
record. The release bars judge sign-off's own items; the project's open
targets and mutants below stand outside them, and they keep the design from
being signed off as a whole.

Open, with their best figures, causes and attempts in `signoff/pending`:

- clock slew of 50 ps at TT at every pin of the top's tree: 107.8 ps at the
  input of one leaf buffer, 87 of 5,678 pins over, after three attempts.
  The register pins read 45.0 ps, inside sign-off's limit of 60 ps, and the
  blocks meet the target.
- block utilization of 54% and 60%: the routed blocks stand at 55.14% and
  64.20%. Three attempts sized the cores for the routed area (54.34% and
  59.71%, both blocks SIGNOFF PASS), and the top refitted to them missed, in
  turn, setup at the voxel port, the scan enable slew and a port buffer,
  and static drop on VDD (1.48% against 1.4%) with 48 DRC markers
  (`runs/block_outlines.rst`).
- six surviving mutants without a killing test: four at the top, the map
  engine's `slot_due` mutant (the equivalence checker gives no answer) and
  the partition's `valid` mutant. Each is argued in `tb/README.rst`, and
  none is shown to change a port within the specification. The map
  engine's window-group mutant is proved equivalent and stays listed with
  its proof.

RTL freeze is declared: the RTL, the outline of 405 x 270 um (3:2, on the
site and row grid, die area 109,350 um2) and the block outlines of
138.78 x 113.13 um for `plane_part` and 66.42 x 123.66 um for `map_engine`
are fixed. A later RTL change needs a reason from a report, a review or a
failing test.

The planned size is the design as built: 80,426 synthesized standard cells
in all (11,032 in each partition, 23,027 in the map engine, 13,271 at the
top) and 87,426 placed, against the requirements' estimate of about 123,000,
with `RANGE_LANES` at 4, the top of its range. The partition is about half
its estimate because its state lives in its ten SRAMs (specification,
Levels and sizes).

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained workload | at least 0.9375 voxels per cycle | 0.9645 | bench run `test=workload`, closing run |
| throughput, `vox_ready` high, no refill | exactly 1 | 1.000 | bench run `test=steady`, closing run |
| issue to combine latency | at most 13 cycles, equal in all partitions | 11, RTL assertion on every run | bench, closing run |
| `plane_part` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +17.3 ps, hold +5.6 ps; also under the release bars | closing runs and release run, `runs/excerpts/plane_part_signoff.txt` |
| `map_engine` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +3.5 ps, hold +3.9 ps; also under the release bars | closing run and release run, `runs/excerpts/map_engine_signoff.txt` |
| `scan_converter` sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed), also under the release bars (29 passed) | second closing run and release run, `runs/excerpts/scan_converter_release.txt` |
| top timing at SS and FF, every mode | no negative slack | setup +13.7 ps, hold +1.2 ps | closing run |
| static IR drop, top | 1.4% a rail | 1.24% on VDD at a clock buffer in the east strip, 1.14% on VSS at `u_plane1` | second closing run |
| static IR drop, top plus worst block | 2% a rail | at most 1.69% on VDD and 1.58% on VSS | the figures above and the partition's 0.45% and 0.44% |
| static IR drop, PLL pair | 1.4% | 0.74% and 0.49% | closing run |
| clock slew at register pins | 60 ps at TT | top 45.0 ps, partition 33.6 ps, map engine 30.4 ps | closing run |
| clock slew at every clock pin, project target | 50 ps at TT | blocks 36.9 and 36.0 ps; top 107.8 ps at a leaf buffer input, 87 pins over (open) | `make clock-slew-check`, closing run |
| flat timing across the levels | no negative slack on register paths | SS func +16.2 ps setup, +17.5 ps hold; FF func +2.9 ps hold; every mode passes | `make flat-timing`, closing run |
| forwarded clock against the voxel flops | within 30 ps at SS and FF | 9.6 ps and 7.3 ps | `make clock-skew-check`, closing run |
| `plane_part` utilization | 54% | 55.14% (open) | `make utilization-check`, closing run |
| `map_engine` utilization | 60% | 64.20% (open) | `make utilization-check`, closing run |
| channels between partitions | at most 12 um | 11.988 um and 10.53 um | `make channel-check`, closing run |
| SLVT share at each level | at most 35% | 9.2%, 15.2%, 8.1% | `make slvt-check`, closing run |
| scan chains | every chain shifts through, none ends on a synchronizer's first stage | 14 chains at the top, 21,499 scan flops | `make scan-flush`, closing run; sign-off crossings |
| line and branch coverage | 90% | `plane_part` 100% and 100%; `map_engine` 99.5% and 99.4%; top 97.6% and 96.7% | closing run |
| mutants | 85% overall, 70% in control | `plane_part` 100% and 95%; `map_engine` 96.7% and 100%; top 96.7% and 85%; six survivors listed as weaknesses, one as proved equivalent | closing run, `tb/README.rst`, `signoff/pending` |
| hand-off views | every view present and read back | 40 files, `make handoff` passes | closing run's checkout |

All figures in the table come from the closing run on commit e27cdd6
(`runs/release_1_0.rst`), and the second closing run on 491e374 repeated
them. Its checks also passed the four-state reset check
on the RTL and the netlist, and the comparison of the sign-off feed points
with the floorplan's. Timing figures rest on the SRAMs' typical-only timing view
under a 10% derate, so they are estimates. The power and IR figures rest on
the macro power that the requirements assume, so they are estimates too.
Chip integration is described in `doc/integration.rst`.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, together with OpenROAD, KLayout,
Verilator, Python 3 and pytest. The ASAP7 platform is read from `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: bench, coverage and mutants at every level, model tests, the partition's flow through global placement with its checks and equivalence, and the early sign-off runs |
| `make plane_part-final`, `make map_engine-final` | a block from RTL to GDS, with its LEF, Liberty at three corners, netlist and parasitics |
| `make scan_converter-final` | the top from RTL to GDS on the blocks' views, with its LEF, Liberty at three corners, netlist and parasitics |
| `make checks` | the project's own checks: four-state reset, SLVT share, scan flush, forwarded clock skew, channel widths, flat timing, block utilization, clock slew, sign-off feed points |
| `make mutant-proofs` | equivalence proofs of the map engine's surviving mutants 21 and 3 against the RTL, with a control mutant that must differ; mutant 3 gives no answer, so the target fails (`signoff/pending`) |
| `make handoff` | every level's views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode), the PLL's views and a manifest in `build/handoff`, each read back; `HANDOFF_AS_BUILT=1` takes `build/` as it is |
| `make signoff` | every level to GDS, sign-off on each (writing `runs/signoff.csv`), then the project's checks; passes only with SIGNOFF PASS at every level and every check; `RELEASE=1` runs sign-off under the release bars |
| `signoff run signoff/NAME.toml` | sign-off of one level (`plane_part`, `map_engine`, `scan_converter`) |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

`build/` holds every generated file and is never committed.
