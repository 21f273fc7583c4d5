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

## Status

The design is **not signed off**. Every level is routed to GDS by make and
has been judged by a whole sign-off run. The fourth whole run of the top,
`scan_converter`, on commit b301e1f, gives SIGNOFF FAIL: DRC (6 V6 cut
spacing markers at the elevation table's own M6 straps) and levels (the
blocks' rebuilt GDS had no run of their own yet) fail, and static IR drop is
open at 1.54% on VDD and 1.84% on VSS against 1.4%, measured without the
partitions' power for the same reason. Clock slew and timing in every mode
and corner pass, LVS too. Both hardened blocks give SIGNOFF PASS on their
frozen outlines, run again after the top's run on the GDS that it uses
(commit c4e2463, `runs/block_signoff_rerun.rst`), so the top's levels check
and its drop with the partitions' power wait for one more top run. The open
items, each with its figure, are in `signoff/pending`, and the runs that
decided them are recorded in `runs/`.

RTL freeze is declared: the RTL, the outline of 405 x 270 um (3:2, on the
site and row grid, die area 109,350 um2) and the block outlines of
138.78 x 113.13 um for `plane_part` and 66.42 x 123.66 um for `map_engine`
are fixed. A later RTL change needs a reason from a report, a review or a
failing test. Block outlines sized for the routed utilization were tried
and set back (run record `runs/top_power_grid.rst`).

The planned size is now the design as built: 80,426 synthesized standard
cells in all (11,032 in each partition, 23,027 in the map engine, 13,271 at
the top) and 87,426 placed, against the requirements' estimate of about
123,000, with `RANGE_LANES` at 4, the top of its range. The partition is
about half its estimate because its state lives in its ten SRAMs
(specification, Levels and sizes).

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained workload | at least 0.9375 voxels per cycle | 0.9645 | bench run `test=workload`, top run 4 (b301e1f) |
| throughput, `vox_ready` high, no refill | exactly 1 | 1.000 | bench run `test=steady`, top run 4 |
| issue to combine latency | at most 13 cycles, equal in all partitions | 11, RTL assertion on every run | bench, all twelve runs |
| `plane_part` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +17.3 ps, hold +5.6 ps, IR 0.45% (frozen outline) | whole run, `runs/excerpts/plane_part_signoff.txt`, commit c4e2463 |
| `map_engine` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +3.5 ps, hold +3.9 ps, IR 0.30% | whole run, `runs/excerpts/map_engine_signoff.txt`, commit c4e2463 |
| `scan_converter` sign-off | SIGNOFF PASS | SIGNOFF FAIL: drc and levels fail, ir open | top run 4, `runs/excerpts/scan_converter_signoff.txt`, commit b301e1f |
| static IR drop, top | 1.4% | 1.54% on VDD, 1.84% on VSS at the elevation table, without the partitions' power (open); 3.30% and 4.46% with it on the earlier grid (run 3) | top runs 3 (b69c2c9) and 4 (b301e1f) |
| static IR drop, PLL pair | 1.4% | 0.74% and 0.49% | top run 4 |
| clock slew at register pins, top | 60 ps at TT | 50.0 ps, none over | top run 4 |
| clock slew at every clock pin, project target | 50 ps at TT | blocks pass; top 94.6 ps at leaf buffer inputs below one combine clock gate, 59 pins over (open) | `make clock-slew-check` on run 4's layout |
| top timing at SS and FF, every mode | no negative slack | setup +13.6 ps, hold +8.7 ps | top run 4 |
| flat timing across the levels | no negative slack on register paths | SS func +7.2 ps setup, +20.6 ps hold; every mode at SS and FF passes | `make flat-timing` on run 4's layout |
| forwarded clock against the voxel flops | within 30 ps at SS and FF | 11.5 ps and 8.1 ps | `make clock-skew-check`, run 3's layout |
| `plane_part` utilization | 54% | 55.14% (open) | `make utilization-check` |
| `map_engine` utilization | 60% | 64.20% (open) | `make utilization-check` |
| channels between partitions | at most 12 um | 11.988 um and 10.53 um | `make channel-check` |
| SLVT share at each level | at most 35% | 9.2%, 15.2%, 6.7% | `make slvt-check`, run 3's layout |
| scan chains | every chain shifts through, none ends on a synchronizer's first stage | 14 chains, 21,499 flops at the top | `make scan-flush`, run 3's layout; sign-off crossings |
| line and branch coverage | 90% | `plane_part` 100% and 100%; `map_engine` 99.5% and 99.4%; top 97.6% and 96.7% | each level's last whole run |
| mutants | 85% overall, 70% in control | 96.7% and 85% at the top; four survivors stand as listed weaknesses | top run 4, `tb/README.rst` |

Timing figures rest on the SRAMs' typical-only timing view under a 10% derate,
so they are estimates. The power and IR figures rest on the macro power that
the requirements assume, so they are estimates too. `make signoff`, which
rebuilds every level and runs all three sign-off runs and the project's
checks, was not run end to end from a clean checkout. Each of its parts was
run on its own, as the records say. Chip integration is described in
`doc/integration.rst`.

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
| `make checks` | the project's own checks: four-state reset, SLVT share, scan flush, forwarded clock skew, channel widths, flat timing, block utilization, clock slew |
| `make handoff` | every level's views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode), the PLL's views and a manifest in `build/handoff`, each read back; `HANDOFF_AS_BUILT=1` takes `build/` as it is |
| `make signoff` | every level to GDS, sign-off on each, then the project's checks; passes only with SIGNOFF PASS at every level |
| `signoff run signoff/NAME.toml` | sign-off of one level (`plane_part`, `map_engine`, `scan_converter`) |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

`build/` holds every generated file and is never committed.
