# Volume scan converter

The volume scan converter turns detected echo samples of a cardiac 4D
ultrasound scan into a Cartesian grid of 8-bit voxels. Samples arrive on a
64-bit AXI4-Stream, are held in a ring of eight elevation planes in SRAM, and
are read back through a separable four-tap windowed-sinc filter in range,
azimuth and elevation, one voxel per cycle at 1.125 GHz. The block is built on
ASAP7 in three levels: the top `scan_converter`, four hardened `plane_part`
partitions and one hardened `map_engine`, with the imaging PLL as a black box.

![Top placement](runs/scan_converter_small.png)

The design is described in `doc/specification.rst` (the plan of record),
`doc/interface.rst` (ports and the outcome wherever requests meet) and
`doc/design_review.rst`. Run records are in `runs/`.

## Status

The design is **not signed off**. Both hardened blocks, `plane_part` and
`map_engine`, sign off on their own (SIGNOFF PASS). Every level is placed on its designed
floorplan at 889 ps, and both blocks are routed to GDS. The top does not route
yet: global routing overflows in the east strip, where the combine and the
48-entry output FIFO stand. The open items, each with its figure, are in
`signoff/pending`.

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained workload | at least 0.9375 voxels per cycle | 0.9645 | bench run `test=workload` |
| throughput, `vox_ready` high, no refill | exactly 1 | 1.000 | bench run `test=steady` |
| issue to combine latency | at most 13 cycles, equal in all partitions | 11, RTL assertion on every run | bench, all twelve runs |
| `plane_part` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +17.3 ps, hold +5.6 ps | second whole sign-off run, `runs/plane_part_signoff.rst` |
| `map_engine` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +3.5 ps, hold +3.9 ps | second whole sign-off run, `runs/map_engine_signoff.rst` |
| top setup at SS | 0 ps or more | +61.3 ps after placement (estimate) | `top_place_final_views` in `runs/README.rst` |
| `plane_part` utilization | 54% | 55.1% | whole sign-off run of `plane_part` |
| `map_engine` utilization | 60% | 64.2% routed (open) | whole sign-off run of `map_engine` |
| channels between partitions | at most 12 um | 12.0 um and 10.53 um | `make channel-check` |
| SLVT share at each level | at most 35% | 9.2%, 15.2%, 14.7% | `make slvt-check`, `runs/checks.rst` |
| forwarded clock against the voxel flops | within 30 ps at SS and FF | 27.6 ps and 20.2 ps on the placed top (estimate) | `runs/top_clock.rst` |
| static IR drop | 1.4% top, 0.6% each block | `plane_part` 0.45%, `map_engine` 0.30%; top not measured yet | whole sign-off runs of the blocks |
| coverage | 90% of lines and branches | 100% and 100% in `plane_part` | whole sign-off run of `plane_part` |
| mutants | 85% overall, 70% in control | 100% and 95% in `plane_part`; the other levels pass their bars | sign-off mutant check |

Timing figures rest on the SRAMs' typical-only timing view under a 10% derate,
so they are estimates. The block outlines follow from their RTL at their
utilization targets: 138.78 x 113.13 um for `plane_part` and 66.42 x 123.66 um
for `map_engine`. The top outline is 405 x 270 um.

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
| `make scan_converter-place` | the top through placement on the blocks' views |
| `make checks` | the project's own checks: four-state reset, SLVT share, scan flush, forwarded clock skew, channel widths |
| `signoff run signoff/NAME.toml` | sign-off of one level (`plane_part`, `map_engine`, `scan_converter`) |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

`build/` holds every generated file and is never committed.
