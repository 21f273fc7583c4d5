Block outlines sized for the routed area
========================================

The frozen outlines were sized at the floorplan, so scan, the clock tree and
repair left the routed partition at 55.14% and the map engine at 64.20%
against their targets of 54% and 60%. The first attempt to size the cores for
the routed area (run record Top power grid and block outlines) gave a
partition that passed sign-off at 54.34%, but the top then missed setup by 42
to 68 ps from ``vox_ready`` to the voxel port flops, and the outlines were set
back. We tried again on commit 60f3871, whose top has the hold stage and the
mode repair that the first attempt lacked, with the cores sized as in that
attempt: 140.994 x 113.13 um for the partition and 68.958 x 128.52 um for the
map engine. The top refits itself to the block views. Its vertical channel
becomes 11.934 um, the east strip 28.78 um, and the map engine moves 7.3 um
west.

The map engine alone, at 59.71%, passed every sign-off check but the record,
whose die area it changes (setup +2.5 ps, hold +5.3 ps, 16 min 55 s). The
partition's layout is the first attempt's, which passed.

Top layouts
-----------

Each top layout was judged with ``signoff run --only slack,electrical`` on
its own output folder, about three minutes at eight jobs.

.. list-table::
   :header-rows: 1

   * - layout
     - top stage, setup / hold (ps)
     - sign-off setup / hold (ps)
     - electrical
   * - 1, hold stage as on 60f3871
     - -0.94 / +4.34
     - not run
     - not run
   * - 2, setup swaps aimed at +3 ps
     - +4.38 / +4.34
     - +7.8 / +4.2
     - FAIL: 41 scan enable pins at 349 ps (limit 320), ``s_axis_aresetn``
       without a buffer
   * - 3, scan enable tree and port buffers kept
     - +3.30 / +4.92
     - -4.8 / +4.7
     - FAIL: ``s_axis_aresetn`` without a buffer
   * - 4, wires derated in the setup swaps, every input port buffered
     - +16.48 / +7.05
     - +23.3 / +6.7
     - pass
   * - 5, the added port buffers kept too (commit fe44012)
     - +14.75 / +5.18
     - +17.7 / +6.5
     - pass

Layout 1 ended the route stage's repair, which times all corners together,
0.94 ps short at ``cfg_start`` in func when timed one corner a session, and
the stage's check stopped. The setup step of that stage now swaps the cells
on such a path to a faster flavour before it writes the setup slack that the
hold swaps draw on.

In layout 2 the scan enable tree broke the slew limit. ``rebuffer318`` was a
BUFx8 after placement and a BUFx2 after the route stage's hold repair, with 41
scan enable pins. The routed repair never saw it, because func holds
``scan_en`` constant and a constant net has no slew. The buffers of the scan
enable tree are now kept at their placed size from the route stage on. The
same layout's ``s_axis_aresetn`` met its synchronizers and their scan bypass
gates directly, because setup repair at placement had removed its input
buffer, so the port buffers are now kept as well. The ECO stage's flavour swaps
then stopped on a kept buffer (ODB-0368) and now leave kept cells alone.

Layout 3 missed setup by 4.8 ps in sign-off from ``read_pointer[5]`` to
``vox_data[0]``, a path that the flow read at +7.0 ps. The difference is in
the long wires of the queue's read select, which fans out over the voxel side
region: ``load_slew9403`` read 50.1 ps in the flow and 58.0 ps in sign-off,
and the whole path 11.8 ps more. The setup swaps now time the wires with a late
derate of 1.17 in place of the constraints' 1.05, and swap the capturing
register to SLVT first. ``s_axis_aresetn`` was still without a buffer, this
time because ``buffer_ports`` had left it out, so every input port that it
leaves out now gets a buffer by hand (16 ports in layout 4).

Layout 3's project checks and its grid and IR were run too::

   utilization plane_part: 54.34% of the core, target 54% PASS
   utilization map_engine: 59.71% of the core, target 60% PASS
   channel widths PASS: 4 channels, limit 12 um
   forwarded clock skew slow PASS: 10.0 ps ... (limit 30 ps)
   clock slew scan_converter typical func: worst 74.6 ps at clkbuf_leaf_3__04808_/A, 62 of 5738 pins over 50 ps: FAIL
   PASS  ir           4 of 4 items passed, 441 s
   drop/VDD  1.0663 % (at most 1.4), 7.46 mV at clkbuf_leaf_116_net3665 (381.618, 184.41)
   drop/VSS  0.84629 % (at most 1.4), 5.92 mV at clkbuf_leaf_33_net3665 (380.862, 61.02)

Closing run of fe44012
----------------------

Layout 5 is the design on commit fe44012, and ``make signoff`` ran on a clean
checkout of it with eight threads. The layouts came out equal, byte for
byte, to those above. Both blocks passed, and the top failed on static drop
and DRC::

   SIGNOFF PASS plane_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS map_engine: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   FAIL  ir           3 of 4 items passed, 1349 s
           fail drop/VDD: 1.4764 % (at most 1.4), 10.3 mV at clkbuf_leaf_19_net3665 (381.294, 184.41)
   FAIL  drc          3 of 5 items passed, 2492 s
           fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (357.36, 45.29) in scan_converter ...
           fail rule/V6.S.1-2-3: 38 of 'Min. spacing between V6 : 45nm' at (72.96, 118.20) in scan_converter ...
   figures: ... period_ns=8 setup_slack_ns=0.017685 hold_slack_ns=0.006471 ...
   SIGNOFF FAIL scan_converter (not signed off): 26 passed; failed: ir, drc; ...

The partial run of layout 3 read 1.07% on ``VDD``. The whole run reads 1.48%
at a clock buffer in the east strip's north end, where the top's power comes
from the activity of the bench rather than from the partial run's estimate,
so the partial run does not stand in for the whole one on drop. The V6
spacing faults lie at the map engine's east edge, which moved with the wider
engine, beside the core grid's vias. The blocks' figures were: partition
setup +13.6 ps and hold +6.0 ps, map engine +2.5 ps and +5.3 ps.

The run was stopped after the top's verdict, before the project's checks, and
the blocks returned to their frozen outlines on commit e27cdd6. A fourth try
would start from the east strip's grid under the clock buffers and a via
pitch at the map engine's edge.

Fourth attempt, commit f001040
------------------------------

The fourth attempt starts from the third's two faults.

- V6 spacing at the map engine's edges. The 38 markers stood in pairs
  117 nm apart on the M7 strap that crossed the engine's east edge, whose
  x of 72.846 um lay 6 nm inside the strap, and on the one at its west edge:
  where a strap crosses the edge, the engine's grid and the core's each put
  a V6 array on it. On the frozen outlines both edges lie in gaps between
  M7 straps. The top's floorplan now steps the engine west on its grid until
  both edges lie at least 0.1 um clear of the straps (x = 3.456 um).
- Static drop at the east strip. The worst VDD nodes, 1.44% to 1.48%, were
  a row of clock leaf buffers piled at y = 184.41 um, the top row of the
  combine's region: the tree builder had placed them outside the region,
  and the legalizer put them back at its nearest edge. The tree cells now
  move to the centre of their loads before they are legalized (run record
  Top clock slew at every clock pin).

With these, the top of the resized blocks routed with setup +29.8 ps and
hold +4.6 ps in the flow's checks, 42.3 ps of clock slew at TT, and passed
sign-off's slack, electrical and clocks checks (setup +35.9 ps, hold
+4.9 ps). The project's utilization check reads 54.34% and 59.71% on its
blocks, which the third attempt's layouts repeat byte for byte.

Closing run of ff82157
----------------------

``make signoff`` on a fresh clone of commit ff82157, the fourth attempt
with the top's new clock tree, eight threads, 73 min 30 s:

.. code-block:: text

   SIGNOFF PASS plane_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS map_engine: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        63 of 63 items passed, 232 s
   PASS  ir           4 of 4 items passed, 1054 s
   FAIL  drc          3 of 4 items passed, 2358 s
           fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (357.36, 45.29) in scan_converter ...
   SIGNOFF FAIL scan_converter (not signed off): 27 passed; failed: drc; ...
   utilization plane_part: 54.34% of the core, target 54% PASS
   utilization map_engine: 59.71% of the core, target 60% PASS
   clock slew scan_converter typical func: worst 42.3 ps at clkbuf_reach_11/A, 0 of 5754 pins over 50 ps: PASS
   every other project check: PASS

The top's setup read +35.9 ps and hold +4.9 ps, its static drop 1.22% on
VDD at the elevation table and 1.03% on VSS at ``u_plane0``. The blocks
read setup +13.6 ps and +2.5 ps, hold +6.0 ps and +5.3 ps. The V6 faults
of the third attempt were gone; the 10 M4 markers are the third attempt's
too, and lie inside the partition ``u_plane1``, at its east outer bank's
pin edge. There an M5 strap of the partition's grid crossed the bank's
first 0.1 um, and its VIA45 on the bank's M4 supply pin stood 30 nm from
the ends of the signal wires at the bank's pins, against the kit's 40 nm.
The router keeps the layer's 24 nm spacing only. The block's own sign-off
checks a fifth of its windows and had not drawn that one; the top's draw
had. On the frozen outline the strap pattern cleared every pin edge.

The partition's core now grows a site at a time until no M5 strap over an
east column's supply pins begins within 0.1 um of its pin edge (commit
bf4ce38): eight sites, a 141.426 um outline and 54.16% routed.

.. image:: block_outlines_top.png
   :alt: Routed top of fe44012 on the resized blocks
