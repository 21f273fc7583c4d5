Top clock slew at every clock pin
=================================

The project's target is 50 ps at TT at every pin of each level's clock
tree, 10 ps inside sign-off's 60 ps at the register pins. On the layouts of
e27cdd6 the top read 107.8 ps at a leaf buffer's input, 87 of 5,678 pins
over, while its register pins read 45.0 ps (closing runs of e27cdd6 and
491e374). This record follows the fourth attempt at it from the cause to
the layouts of commits 2e7a0e3 and f001040.

Every figure below is the project's clock slew script
(``scripts/clock_slew.tcl``) on the layout's final database at TT in func,
unless it says otherwise. Layouts 2 to 4 were judged at the tree stage only,
by the timer's estimate of the placed wires at SS. The flow's setup and hold
are its own checks after the hold stage, one corner a session.

Where the slew came from
------------------------

On the routed top of e27cdd6, every clock net whose farthest load lay
60 um or less from its driver read 45 ps or less. The nets over 50 ps all
reached 100 to 145 um:

- The output FIFO's 46 entries each have a clock gate and 26 registers spread
  over the FIFO region's 100 um width. The tree builder put each entry's root
  buffer at the region's west edge, beside its gate, up to 110 um from the
  far leaves (53 to 70 ps).
- The combine's stage gates clock 24 to 214 registers each over the east
  strip's 110 um height. Their root buffers stood at x = 314.5 um, the west
  end of the blockage over the horizontal channel's east mouth, 65 um west
  of their gates and loads (63 to 85 ps).
- The core tree's nets from the channel into the east strip, and the net
  that ran from a buffer at the strip's north end down to its south end
  (``clknet_10_6__f_net3651``, 11 loads, 165 um of wire: 107.8 ps).

The tree builder legalizes its own buffers, and the regions over the east
strip and the channel mouth's blockage keep every cell of no region out, so
the buffers landed beside them (tools notes). The earlier fix, leaf buffers
joined to their sinks' regions, left the buffers above the leaves free.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - clock slew at TT
     - flow setup / hold (ps)
   * - 1, e27cdd6
     - as built
     - 107.8 ps, 87 pins over 50 ps
     - sign-off +13.7 / +1.2
   * - 2
     - every net of buffers and gates split to a reach of 50 um
       (271 buffers)
     - not routed
     - tree stage -74.1 / -36.8, 1,692 hold buffers against 984
   * - 3
     - tree builder aiming at 45 ps at the registers
     - not routed; 131 nets over 50 ps in the estimate against 106
     - tree stage +22.0 / +4.6
   * - 4
     - tree cells moved to the centre of their loads, from the leaves up,
       where that shortens their net's reach by 15 um; input nets from the
       clock mux and the ports kept short; the top flow's setup swaps, port
       buffers and scan enable tree of fe44012
     - 66.4 ps, 16 of 5,732 pins
     - +12.2 / -7.2
   * - 5
     - 4, and nets still over 80 um split, one new buffer for each group of
       loads
     - 61.2 ps, 3 of 5,784 pins
     - +10.6 / +4.1
   * - 6
     - 5, repeaters kept on rows and off the blocks
     - 74.3 ps, 6 pins
     - +20.3 / +5.2
   * - 7
     - 6, long nets at twice the width and spacing
     - 57.6 ps, 5 pins (the router kept the least width)
     - +7.5 / +2.7
   * - 8
     - 6, repeater bays in the vertical channel
     - 58.2 ps, 13 of 5,552 pins
     - +15.7 / +7.8
   * - 9
     - 8, split at 65 um, repeater points searched a row at a time
     - 52.6 ps, 5 of 5,608 pins
     - +0.2 / +5.3
   * - 10, commit 2e7a0e3
     - 9, nets behind a clock gate split at 40 um
     - 45.2 ps, 0 of 5,708 pins
     - +10.4 / +5.5
   * - 11
     - 10 on the blocks sized for their routed area
     - 52.2 ps, 2 of 5,752 pins
     - +8.8 / +7.4
   * - 12, commit f001040
     - 11, repeater points also up to 12 um off the way, tree buffers with
       long nets sized up to BUFx12f
     - 42.3 ps, 0 of 5,754 pins
     - +29.8 / +4.6

Layout 2 put repeaters on the core tree's trunk as well as on its branches,
which moved whole branches by up to 100 ps against each other, so it was
not routed. Layout 4 moved the core tree's root buffer toward its loads and
left the net from the clock mux long (170 ps in the estimate), so a cell
behind the mux, a port or a gate, which stay, moves only where the longer
of its input and output nets gets shorter, and one behind another tree cell
only where its input net then reaches no farther than before or than
55 um. Its hold miss (-7.2 ps at FF at a combine register's scan input,
+6.0 ps with both corners in one session) went with the split of layout 5.

In layout 6, a repeater that had no row on its way stood beside its driver,
as for the fabric root past the map engine and the core trunk down the
vertical channel, whose rows the floorplan cuts for want of room for taps.
Layout 7 gave the long nets a rule of twice the width, but the router wrote
them at the layer's least width (tools notes), so it was taken out. Layout 8
adds four rows with a tap at each end at the middle of each half of the
vertical channel. The changed floorplan gave another placement and tree, so
its figures are not comparable with layout 7's pin for pin. In layout 9 an
ICGx4 of the combine drove eight leaf buffers over 97 um at 52.6 ps, 72 ps at
SS: a gate drives like a small buffer, so layout 10 splits a gate's net at
40 um.

On the resized blocks (layout 11, the attempt of the run record Block
outlines sized for the routed area), the core trunk's repeater again found
no row, because the root stands 5 um west of the vertical channel above a
partition, and a BUFx6f of the reference tree drove 130 um. Layout 12
searches up to 12 um to either side of the way and sizes any tree buffer
that still drives more than 40 um up to BUFx12f.

Sign-off on the layout of commit f001040, ``--only slack,electrical,clocks``
on its own output folder (10 min 48 s, four jobs):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 278 s
   PASS  slack        63 of 63 items passed, 278 s
           setup/func/SS 0.035924 ns, u_combine.tap[1][9] to u_combine.product_high[1][22]
           hold/func/FF 0.004856 ns, u_combine.tap[3][1] to u_combine.tap[3][6]/SI
   PASS  clocks       27 of 27 items passed, 647 s
           slew/func/TT 33.977 ps (at most 60); 0 of 4481 pins over
           port_skew/func/SS/clk_core 0.030826 ns (at most 0.04445)

A whole sign-off run of the top on layout 10 (commit 2e7a0e3, frozen block
outlines, eight jobs) passed every check that it reached, slack, clocks,
electrical, power, static drop (VDD 1.162% at the elevation table, VSS
1.206% at a fabric clock buffer) and the mutants among them, and was
stopped during DRC, so that the closing run of the merged design could
have the machine alone. It is not a sign-off of that layout.
