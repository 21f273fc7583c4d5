top_output_fifo
===============

The first routing attempts of the top (``top_route``) overflowed in the east
strip, where the combine and the 48-entry output FIFO stood together. Because
``vox_ready`` reached the port register through the FIFO's read multiplexer,
the FIFO could not move away from the east pins. We changed the voxel port so
that the register file is read whenever a skid register beside the port is
empty, a decision made from flops alone. The FIFO still holds 48 voxels (46
words, the skid register and the port register) and the credit loop is
unchanged.

The runs below each took the top from synthesis to global route with repair,
on the blocks' routed views. Setup is the worst at SS, hold the worst at SS
and FF, both on estimated parasitics of global routes. Demand is the global
router's total wire demand in routing tracks.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement (ps)
     - clock tree (ps)
     - overflow
     - global route (ps)
     - hold (ps)
     - demand
   * - 1
     - skid register on enables, FIFO in the east strip north of the pins,
       soft blockage at the channel mouth, pins over 60 um
     - -9.5
     - -77.0
     - 7,279
     - -271.3
     - -3.3
     - 685,943
   * - 2
     - FIFO in the north strip's east end, hard blockage at the mouth,
       combine region 30 um lower, chain ends at the ports
     - -144.8
     - -290.3
     - not run
     - not run
     - not run
     - not run
   * - 3
     - port and skid registers on clock gates, pins over 30 um
     - 40.1
     - 1.0
     - 377
     - -60.7
     - -7.2
     - 601,209
   * - 4
     - FIFO read pointer at the port, combine region from the table's foot
     - 36.7
     - 1.6
     - 8,292
     - -463.3
     - -27.6
     - 747,534
   * - 5
     - combine region 30 um lower again
     - 46.5
     - -25.4
     - 7,960
     - -202.1
     - 4.3
     - 718,121
   * - 6
     - gates join the region of their registers, regions disjoint
     - 27.2
     - -28.3
     - 0
     - -19.1
     - 5.1
     - 523,702
   * - 7
     - port and skid registers on enables again
     - -96.1
     - -148.9
     - 0
     - -95.1
     - 6.9
     - 529,802
   * - 8
     - clock gates again, without ICGx8DC
     - 53.6
     - -110.8
     - 5
     - -121.4
     - 7.0
     - 524,969
   * - 9
     - enables, gates join by fan-out, read pointer with the FIFO, credit
       flop at the port
     - 32.2
     - 4.7
     - 0
     - 11.7
     - 4.0
     - 468,818

Run 1 moved the FIFO out of the combine's way but left it in the east strip,
and its first chain flop far from ``scan_in[0]``. The chains now start and
end at the flops nearest their ports. Run 2 showed the cost of the enables
while the port's select logic was free to stand anywhere: the path from
``vox_ready`` to ``u_voxel_port.skid[6]`` crossed about 100 um of wire.

Runs 4 and 5 found the real cause of the overflow. The congestion report
named nets from gates at x = 283 to 306 um, in the channel west of the
blockage, to combine registers at x = 378 to 393 um:

.. code-block:: text

   NET _13382_: _22061_/Y@298,119 {u_combine.mask_delay[2].part_mask[1]$_DFF_P_/D@379,117}
   NET net6084: max_length6084/Y@300,117 {u_combine.product[0][22]$_DFF_P_/D@381,160}

Synthesis names gates without their module, so the placement regions held
only registers, and the placer keeps other cells out of a region. The
combine's 3,000 gates were pushed out of the strip into the channel and the
strip's south end. The floorplan now puts a gate into a region when its
fan-out cone ends in that region's registers alone, and its fan-in cone
holds one of them or none. Run 6 routed globally with no overflow and 27%
less wire.

Runs 6 to 8 then settled the port. With clock gates, the gate's enable is
timed against the gate's own clock, 90 to 170 ps ahead of the registers that
it feeds, and with a setup of 74 to 79 ps in ICGx8DC and ICGx6p67DC.
``vox_ready`` then missed by 19 to 121 ps. With enables, the port's select
gates joined the FIFO side in run 7 because they read the FIFO's head, and
stood about 100 um from the port. Run 9 keeps the enables, lets the port's
selects join the port because the port's own flops feed them, and keeps the
read multiplexer, fed from the FIFO alone, free between the two. The worst
paths after repair on global routes:

.. code-block:: text

   u_combine.tap[3][2] -> u_combine.product_low[3][23]        11.65 ps
   vox_ready -> u_voxel_port.skid[20]                         11.75 ps
   window bus 196.7 ps, fill bus 257.9 ps, partial sums 344.0 ps,
   map engine inputs 129.0 ps, voxel outputs 56.4 ps

Detailed route
--------------

The detailed route of run 9 stopped with 2,433 violations, 2,400 of them
between x = 360 and 404 um and y = 220 and 260 um, the north-east corner:

.. code-block:: text

   97 at ( 375.78 237.16 ) - ( 377.26 239.02 ): more nets than tracks
   [WARNING DRT-9910] 2433 violations are left after 4 rounds; this call does not close the route.

The FIFO's register file and its free read multiplexer had piled up there at
the placer's 60% density: of the cells in the north strip, 1,538 stood east
of x = 360 um and hardly any in the rest of the FIFO's box. Run 10 puts the
read multiplexer into the FIFO's region, since only the FIFO feeds it, and
steers global placement with a 30% density limit over the FIFO's box, which
is removed before legalization because the legalizer counts it as lost room.
The FIFO then spread over the box at about 17% in every 20 um of x, and the
top routed with no violation:

.. list-table::
   :header-rows: 1

   * - run
     - global route overflow
     - global route (ps)
     - detailed route violations
     - routed setup (ps)
     - routed hold (ps)
   * - 9
     - 0
     - 11.7
     - 2,433
     - not extracted
     - not extracted
   * - 10
     - 0
     - 2.1
     - 0
     - 4.7, 8.0 after the ECO
     - 6.2

The first whole sign-off run of the top (``top_signoff``) was made on run
10's layout.
