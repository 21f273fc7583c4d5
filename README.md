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
has been judged by a whole sign-off run. Both hardened blocks, `plane_part`
and `map_engine`, give SIGNOFF PASS on their current layouts. The top,
`scan_converter`, gives SIGNOFF FAIL on two checks, static IR drop and clock
slew at TT; every other check passes, timing in every mode and corner, DRC
and LVS among them. The open items, each with its
figure, are in `signoff/pending`, and the runs that decided them are recorded
in `runs/`.

RTL freeze is declared: the RTL, the outline of 405 x 270 um (3:2, on the
site and row grid, die area 109,350 um2) and the block outlines of
138.78 x 113.13 um for `plane_part` and 66.42 x 123.66 um for `map_engine`
are fixed. A later RTL change needs a reason from a report, a review or a
failing test.

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained workload | at least 0.9375 voxels per cycle | 0.9645 | bench run `test=workload` |
| throughput, `vox_ready` high, no refill | exactly 1 | 1.000 | bench run `test=steady` |
| issue to combine latency | at most 13 cycles, equal in all partitions | 11, RTL assertion on every run | bench, all twelve runs |
| `plane_part` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +17.3 ps, hold +5.6 ps, IR 0.45% | whole sign-off run, `runs/excerpts/plane_part_signoff.txt` |
| `map_engine` sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +3.5 ps, hold +3.9 ps, IR 0.30% | whole sign-off run, `runs/excerpts/map_engine_signoff.txt` |
| `scan_converter` sign-off | SIGNOFF PASS | SIGNOFF FAIL: ir and clocks open, every other check passes | whole sign-off run, `runs/top_signoff.rst` |
| static IR drop, top | 1.4% | 3.30% on VDD, 4.46% on VSS (open) | whole sign-off run of the top |
| clock slew at register pins, top | 60 ps at TT | 77.2 ps on 30 of 4,481 pins (open) | whole sign-off run of the top |
| top timing at SS and FF, every mode | no negative slack | setup +13.6 ps, hold +7.2 ps | whole sign-off run of the top |
| flat timing across the levels | no negative slack on register paths | SS func +6.3 ps setup, +20.6 ps hold; every mode at SS and FF passes | `make flat-timing`, `runs/checks.rst` |
| forwarded clock against the voxel flops | within 30 ps at SS and FF | 11.5 ps and 8.1 ps on the routed top | `make clock-skew-check` |
| `plane_part` utilization | 54% | 55.1% | whole sign-off run of `plane_part` |
| `map_engine` utilization | 60% | 64.2% routed (open) | whole sign-off run of `map_engine` |
| channels between partitions | at most 12 um | 11.988 um and 10.53 um | `make channel-check` |
| SLVT share at each level | at most 35% | 9.2%, 15.2%, 6.7% | `make slvt-check` |
| scan chains | every chain shifts through, none ends on a synchronizer's first stage | 14 chains, 21,499 flops at the top | `make scan-flush`, sign-off crossings |
| coverage | 90% of lines and branches | 100% and 100% in `plane_part` | whole sign-off run of `plane_part` |
| mutants | 85% overall, 70% in control | 96.7% and 85% at the top, four survivors listed | whole sign-off run of the top |

Timing figures rest on the SRAMs' typical-only timing view under a 10% derate,
so they are estimates. The power and IR figures rest on the macro power that
the requirements assume, so they are estimates too. `make signoff`, which
rebuilds every level and runs all three sign-off runs and the project's
checks, was not run end to end. Each of its parts was run on its own, on the
same committed files, as the records say. CI (`.ci/run`) passed in a fresh
clone with an empty HOME: 9 steps passed, 0 failed.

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
| `make checks` | the project's own checks: four-state reset, SLVT share, scan flush, forwarded clock skew, channel widths, flat timing |
| `make signoff` | every level to GDS, sign-off on each, then the project's checks; passes only with SIGNOFF PASS at every level |
| `signoff run signoff/NAME.toml` | sign-off of one level (`plane_part`, `map_engine`, `scan_converter`) |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

`build/` holds every generated file and is never committed.
