top_route
=========

.. image:: top_place.png
   :width: 100%

We ran the top's global route on the clock tree database to see whether the
10.53 um horizontal channel and the east strip can carry their wires. With
the planned 25 um east strip, the route overflowed around the east strip
and at the channel's east mouth, where the partial sums turn from the
channel into the strip. In a first trial with a layer adjustment of 0.3
and no repair, on earlier block views, the overflow was 34,881 with the
25 um strip and 24,389 with a 30 um strip. The strip is now 28.4 um, as
much as the rule that the east logic stays within 30 um of the east pins
allows.

That did not clear the mouth. The placement regions hold only the combine's
and the voxel port's registers, because synthesis names the gates without
their module, and the placer put the combine's adders into the free rows
at the east end of the channel. Of the signal nets crossing the
partitions' east edge, 1,116 had pins in the channel. A soft placement
blockage over the channel's east end keeps the gates out but lets repair
add buffers there.

The runs in this table used one netlist and the final global route step
(default layer adjustments, one repair pass). Slack is the worst at SS, and
hold the worst at FF, after that repair.

.. list-table::
   :header-rows: 1

   * - east strip logic
     - placement (ps)
     - clock tree (ps)
     - overflow
     - global route (ps)
     - hold (ps)
   * - registers between table and pins, no blockage
     - 57.3
     - 15.3
     - 8,669
     - -132.5
     - -31.8
   * - the same, blockage over the last 30 um of the channel
     - 34.3
     - 2.9
     - 10,423
     - -146.8
     - -0.8
   * - the same, blockage over the last 60 um
     - 27.7
     - 15.8
     - 4,890
     - -19.9
     - -9.4
   * - the same, blockage over the last 120 um
     - 40.2
     - 28.4
     - 5,195
     - -44.0
     - -35.1
   * - region 20 um lower and 40 um higher, 60 um blockage
     - -132.5
     - -143.1
     - 4,074
     - -136.7
     - 4.1
   * - region 20 um lower and 40 um higher, no blockage
     - -26.9
     - -77.7
     - 8,292
     - -198.7
     - -15.3
   * - region from the table's foot to the north edge and across the north
       strip's east part, no blockage
     - -33.4
     - 36.0
     - 33,982
     - -644.0
     - -162.3

The 60 um blockage is kept. A taller region spreads the combine, and its
product and sum stages miss by up to 143 ps. The report of the kept run:

.. code-block:: text

   Total          9475457        572322            6.04%            25 / 14 / 4890
   [INFO GRT-9011] Tightest area (372.8, 111.7) (375.1, 114.0) um: 403% of what detailed routing can fill; 1.3% of the die is above 100%.

The tightest area is still the channel's east mouth, at the north-east
corner of ``u_plane1``. After the repair on global routes, the worst
paths are the combine's four-partial sum (``u_combine.product[1][12]`` to
``u_combine.weighted_sum[30]``, -19.9 ps), the voxel outputs (-11.0 ps)
and ``vox_ready`` (-3.9 ps). Hold misses by 9.4 ps on scan links inside
the combine. The window bus keeps 166.9 ps, the fill bus 213.0 ps and the
partial sums 242.4 ps.

A detailed route of that database ended after its first round with 48,381
violations (21,368 shorts and 11,268 end-of-line keep-outs among them),
almost all in the east strip between y = 100 and 200 um. The output
FIFO's 1,250 flops and their read multiplexer sat there in a band about
55 um tall, at up to 59% cell density. Three runs then gave the FIFO's
entries a region of their own:

.. list-table::
   :header-rows: 1

   * - FIFO entries
     - placement (ps)
     - clock tree (ps)
     - overflow
     - global route (ps)
   * - north-east corner, north strip east of x = 295 um
     - -122.1
     - -162.1
     - 849
     - -149.2
   * - east strip, 20 to 110 um above the horizontal channel
     - -15.7
     - -91.7
     - 4,973
     - -200.5
   * - the same up to 140 um, combine region 30 um lower
     - -97.2
     - -157.4
     - 3,670
     - -184.1

The corner cleared the overflow but put the FIFO's read multiplexer on the
``vox_ready`` path, which then missed by 149 ps. Separating the FIFO from
the combine squeezed the combine's multiply stages instead. The single east
region with the 60 um blockage stays, and the FIFO's density is left as an
open item for the RTL (fewer entries, or a skid register on ``vox_ready``
so that the FIFO can move away from the port).

The last run took the whole chain from the synthesized top RTL, with the
blocks and the PLL as black boxes, in place of the earlier netlist with its
stand-in clock mux. The RTL's own ``u_clock_mux.u_cell`` now exists:

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup at SS (ps)
     - worst hold (ps)
     - area over the core
   * - placement
     - 41.6
     - 0.2
     - 74,966 um2, 69%
   * - clock tree
     - 40.5
     - 3.8
     - 75,050 um2, 70%
   * - global route, after repair
     - -0.7 (``u_combine.partial[3][12]`` to ``product_low[3][23]``)
     - 6.9
     - 75,198 um2, 70%

The overflow was 4,462, with 1.5% of the die above 100% and the tightest
area at (372.8, 184.7) um, the top of the east region. After repair on
global routes, ``vox_ready`` keeps 5.0 ps, the voxel outputs 78.0 ps, the
window bus 168.7 ps, the fill bus 260.4 ps and the partial sums 355.4 ps.
The forwarded clock leaves 21.4 ps after the port flops' clock at SS and
5.4 ps after it at FF. The project's own check of the forwarded clock, on
the clock tree database over all 27 port flops, reads:

.. code-block:: text

   forwarded clock skew slow PASS: 27.6 ps at u_voxel_port.vox_row_z\[0\]$_DFF_P_ over 27 flops (limit 30 ps)
   forwarded clock skew fast PASS: 20.2 ps at u_voxel_port.vox_row_z\[0\]$_DFF_P_ over 27 flops (limit 30 ps)

and the channel check passes with 11.988 um vertical and 10.530 um
horizontal channels.

A detailed route of this database also stopped after its first round, with
45,119 violations. Of the 42,789 in its report, 35,400 lie in the east
strip between y = 100 and 200 um and 5,032 in the channel's east mouth.
So the top does not route yet. The east strip holds the combine and the
whole output FIFO, and the two can't be pulled apart by placement alone,
because ``vox_ready`` reaches the port flops through the FIFO's read
multiplexer. A register between ``vox_ready`` and the FIFO, or fewer FIFO
entries, would let the FIFO spread over more of the strip.

Not run: a detailed route that closes, and the antenna, fill and
extraction steps after it. The figures rest on block views and estimated
parasitics of global routes, so they are estimates.
