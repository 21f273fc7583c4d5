Release 1.2: the status packet as an ECO
=========================================

Release 1.2 adds the status packet (specification, Stream packets, Status):
a header-only packet of type 7 that clears ``status_error`` when the parser
takes it. It is made as a functional ECO on the routed database of release
1.1's top. The release's RTL, testbench, constraints, scripts and make
targets build release 1.1 as before, and the partitions and the map engine
are the release's own layouts. The change lives in ``eco/`` as two patches,
which make applies to a copy of the sources under ``build/eco/src``: the
parser's (``status_packet_rtl.patch``) and the model's and the testbench's
(``status_packet_tests.patch``).

The patch's cone
----------------

We synthesize the patched top with the release's script and the released
blocks' slow views, and compare the new netlist with the release's
(``scripts/eco_cone.py``). Synthesis numbers gates and nets afresh, and ABC
restructures logic far from the change, so a structural comparison flagged
2,152 of the 3,239 registers. The script therefore finds the changed
registers by function: it simulates both netlists on 65,536 random words
from the same register outputs, ports and black-box outputs, and compares
every register's data pins. That leaves exactly one changed register,
``u_stream.u_packet_parser.status_error``. Sign-off's equivalence check
then proves the ECO's netlist against the new synthesis, so a register that
the simulation missed would fail there.

The cone behind its data pin in the new netlist has 137 gates, against 132
in the release's. It is walked back to registers, ports, black boxes and
gates that match a released gate structurally (same function, same pins on
matched nets) and that the routed database still holds, and 79 gates are
left to add. They read 92 released signals and have 370 pins.

.. code-block:: text

   changed registers: 1
     u_stream.u_packet_parser.status_error$_SDFF_PP0_
   new gates: 79
   gates matched to the old netlist: 3643, reused from the routed database: 3643

The ECO stage
-------------

``flow/scan_converter/eco_functional.tcl`` starts from the released top's
``6_eco.odb`` and its extracted parasitics. It adds the 79 gates in their
fastest threshold flavour, reconnects ``status_error``'s data pin, and
removes the gates that then drive nothing, which are 11 of the released
cone's. A released net whose driver has under 40 ps of setup slack is read
through a new buffer at its driver (54 such taps), so that the released
path sees one more pin and not the new wires. Repair then runs with every
released cell locked and dont_touch, and every released net that no new
gate reads dont_touch, and adds 18 buffers on new nets. Only the new cells
are legalized, the fill under them is taken out and the rest of the fill is
put back as released, and the nets whose pins changed are routed again
incrementally. Views and GDS follow as for the released top.

The first runs decided those steps:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - ``status_error`` (ps)
     - cause
   * - cone as synthesized
     - -63.7
     - -63.7
     - the cone is one level deeper than the released one, in RVT and LVT
   * - fastest flavour
     - -43.9
     - +67.3
     - the new wires on the inverter of ``word_data[0]`` (15.7 fF, 242 ps
       slew) slowed the released path to ``pll_settings[0]``
   * - repair on new cells only
     - +19.2
     - +56.1
     - repair buffered that net at its root, 4.5 ps on the released path;
       it also moved three released cells by a site, which overlapped fill
   * - tap at the buffer copy with most slack
     - -29.3
     - -29.3
     - the copies with slack are the late leaves of the buffer tree
   * - tap buffers at the drivers
     - -21.1
     - +26.0
     - long-wire repair buffered a released partition net to the combine
   * - released nets held
     - +23.7
     - +71.0
     - the released paths are as released

These are our extraction's figures. The release read +23.66 ps and +6.04 ps
of hold on the same extraction.

Closing run, commit dd0821f
---------------------------

``make signoff`` with eight threads on a fresh clone of commit dd0821f, with
an empty ``build/``, built the release's three levels from RTL, then the ECO
top from the released top's routed database, ran sign-off on the four
configurations in turn and the project's checks on release 1.1 and on
release 1.2, and ended with status 0 in 120 min 8 s. The record that it
wrote is the committed runs/signoff.csv, whose release rows did not change.

.. code-block:: text

   SIGNOFF PASS plane_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS map_engine: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS scan_converter: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS scan_converter-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   PASS  coverage     3 of 3 items passed, 596 s     (scan_converter-eco: lines 97.6%, branches 96.7%)
   PASS  mutants      2 of 2 items passed, 1767 s    (96.7% overall, 85.0% in control, the release's survivors 17, 90, 99)
   PASS  drc          3 of 3 items passed, 2191 s    (222 of 1,107 windows, 0 violations)
   PASS  goals        9 of 9 items passed, 0 s

The release levels took 7 min 53 s from RTL to the top's GDS, and the ECO
top, from its synthesis to its views, about 1 min 30 s after that. Sign-off
took the rest: about 67 minutes for the release levels and 40 for the ECO
top.

``.ci/run`` on a fresh clone of commit d368d48 with an empty ``HOME``,
which adds the ECO top's patched sources, bench, coverage and model tests:
12 passed, 0 failed, 19 min 50 s.

Result
------

The ECO top against the release, from the two closing runs:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top
     - release 1.2 top
   * - setup, func at SS (worst of all modes)
     - +32.4 ps
     - +33.0 ps
   * - hold, func at FF (worst of all modes)
     - +4.965 ps
     - +4.966 ps
   * - setup, bypass and shift at SS
     - +268.7 and +412.3 ps
     - +268.7 and +409.4 ps
   * - static IR drop, VDD
     - 1.226%
     - 1.226%
   * - power on the workload, TT
     - 289.3 mW
     - 289.3 mW
   * - standard cells at the top, placed
     - 18,711
     - 18,851
   * - cells added, removed, resized, moved (frozen check)
     -
     - 151, 11, 0, 0
   * - nets rerouted (frozen check)
     -
     - 369

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 106 s
           note: placement: frozen.except allows 11 changes
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  slack        63 of 63 items passed, 411 s
   PASS  ir           4 of 4 items passed, 854 s
   PASS  lvs          7 of 7 items passed, 542 s
   figures: cells_added=151 cells_removed=11 cells_resized=0 cells_moved=0 nets_rerouted=369

The frozen table keeps ports, pins, pin order, outline, clock tree and
placement of the released top, with the eleven removed gates named under
``except``. Sign-off does not count fill in these figures; the ECO took out
176 fill cells under the new ones and put every other fill cell back where
it was. The goals bound the figures by the patch's cone: at most 211 cells
added (79 gates, a tap for each of the 92 released signals that they read,
and at most 40 repair buffers), 132 removed (the released cone), none
resized or moved, and 740 nets rerouted (twice the cone's 370 pins, since
the router moves about as many neighbours again). Two more goals hold the
release's setup and hold as sign-off measured them. The project's own
checks on the ECO top (``make eco-checks``) all passed: the reset checks on
the patched RTL and the ECO netlist, scan flush through its 14 chains,
forwarded clock skew 5.1 and 2.3 ps, flat timing +11.2 ps setup and +6.0 ps
hold, clock slew 45.7 ps at the top, the channels, the SLVT share and the
timing views' corners.

Wall time
---------

From the released database, the ECO's synthesis, patch, layout, views and
GDS took 1 min 37 s with eight threads on a loaded machine (about 45 s of
it in the ECO stage), and about 1 min 30 s in the closing run. The
release's top flow, from synthesis to GDS, took 4 min 10 s there, and every
level from RTL 7 min 53 s. Sign-off dominates either way, 40 minutes for the
ECO top. The ECO stage gives the same GDS and DEF byte for byte when it is
run again.

Other draws of DRC and mutants
------------------------------

Sign-off's DRC reads a sample of windows and its mutant check a draw of
mutants. Each level of release 1.2 was run again with three other seeds
(``signoff run ... --only drc,mutants --seed N``; at the top DRC and
mutants in separate runs, each with its own ``--out``):

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - DRC windows
     - DRC violations (stock markers)
     - mutants, all and control
   * - ``plane_part``
     - 11, 12, 13
     - 36 of 180 each
     - 0 (16,486; 17,893; 18,388)
     - 100/95, 96.7/95, 93.3/100%
   * - ``map_engine``
     - 11, 12, 13
     - 36 of 91 each
     - 0 (15,088; 15,174; 15,694)
     - 96.7/75, 90/95, 93.3/80%
   * - ``scan_converter`` (ECO)
     - 11, 12, 13
     - 222 of 1,107 each
     - 0 (600,810; 584,581; 592,086)
     - 93.3/95, 86.7/85, 93.3/90%

No DRC marker outside the rules that stock blocks break was found in any
draw. Every draw passed the mutant bars, and left survivors that no test
kills: five in the partition, sixteen in the map engine and fourteen at
the top, none of them in the status packet's logic. They are listed as
weaknesses of the tests in ``signoff/pending``, by level.

Not checked
-----------

The windows of the three extra DRC draws overlap and do not cover every
window of any level. The status packet's seven runs are an extra bench,
which the mutant and coverage checks count but the release bars do not, so
under ``--release`` the mutant figures rest on the release's twelve runs
(93.3% overall, 95% in control in draw 11). Two cases of the status packet
review (design review S1 and S2) were shown by a simulation of the stream
front that is not kept, and no bench run reaches them.
