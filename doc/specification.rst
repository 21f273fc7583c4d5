Volume scan converter specification
===================================

The scan converter turns detected echo samples of a cardiac volume scan into a
Cartesian grid of 8-bit voxels. Samples arrive on a 64-bit AXI4-Stream on the
fabric clock and are written into a ring of eight elevation planes held in
SRAM. A separable four-tap windowed-sinc filter reads them back in range,
azimuth and elevation. The map engine walks the output grid and, for every
voxel, issues the bank addresses of a 4x4 range-azimuth window and three 7-bit
kernel phases. Four plane partitions filter in range and then in azimuth and
each returns one partial sum. The top combines the four partials with the
elevation kernel and sends the voxel out on a valid/ready port with a forwarded
clock. The core runs at 1.125 GHz (889 ps) from the imaging PLL, which is a
black box supplied by the clock team.

This document is the plan of record. The reference model in ``model/`` is
bit-exact to it, and where the two disagree the model is wrong.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
     - cells (estimate)
     - utilization
     - layers
   * - ``scan_converter``
     - top
     - input FIFO, packet parser, configuration, refill, elevation kernel and
       combine, output FIFO, voxel port, PLL control, clock switch, reset
       synchronizers
     - 12,000
     - set by the outline
     - M1-M7 signal, M8-M9 power
   * - ``plane_part``
     - ``u_plane0`` to ``u_plane3``
     - eight ``fakeram_256x64`` sample banks, two ``fakeram7_128x64`` kernel
       tables, window select, range and azimuth filters
     - 23,000 each
     - 54%
     - M1-M6
   * - ``map_engine``
     - ``u_map``
     - row planner, voxel coordinate pipeline, window and phase generation,
       ring tracking, issue control
     - 19,000
     - 60%
     - M1-M5
   * - ``imaging_pll``
     - ``u_pll``
     - black box, 28 x 20 um, pins on the south edge
     -
     -
     - obstructs M1-M4

The cell counts in the table are the requirements' estimates. The design
as built is smaller, and its planned size is now the one below, counted on
the netlists and layouts of the current flow (standard cells, without tap
and filler cells; the SRAMs, the PLL and the blocks apart), from the
closing run of release 1.1 on commit 8911c61.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - placed
     - routed
   * - ``plane_part``, each of four
     - 11,032
     - 11,878
     - 12,611
   * - ``map_engine``
     - 23,027
     - 24,493
     - 26,394
   * - top
     - 13,284
     - 15,672
     - 18,711
   * - all
     - 80,439
     - 87,677
     - 95,549

``RANGE_LANES`` is 4, the top of its range, since that is the planned size
and the one that gives a voxel per cycle. The partition is about half its
estimate because its state lives in its ten SRAMs: the logic is the window
select and the five four-tap filters of the equations in Filters (four range
lanes and one azimuth filter), 11,032 cells. Two lanes gave 8,920 in a trial.
The map engine is larger than planned, since its 256-entry row table alone
holds 2,300 flops. Nothing was added or removed to move the counts.

There are 41 SRAM macros: 40 in the partitions and the elevation kernel table
at the top. The size parameter is ``RANGE_LANES`` (package ``scv_pkg``), 2 or 4
and planned 4. With four lanes every beam of the window has its own range
filter and a partition accepts one voxel per cycle. With two lanes the four
beams share two filters over two cycles, so the map engine issues at most every
second cycle and the throughput target halves. Three lanes are not offered,
because four beams on three lanes still take two cycles.

Throughput
----------

The block produces one voxel per core cycle while ``vox_ready`` is high, less
refill write slots, which take at most one cycle in 16 while voxels are being
issued. The bench figure ``voxels_per_cycle`` is the number of voxels that
leave the port divided by the number of ``vox_clk`` cycles from the first to the
last voxel of the sustained workload. It must be at least 0.9375 with four
lanes. With ``vox_ready`` high, no refill and rows of 37 voxels or more it is
exactly 1. Shorter rows are paced by the row planner, which takes about 37
cycles a row, and evaluates a second time, when it is emitted, a row that it
first evaluated while working on an earlier elevation cell and found to
belong to a later one.
At 1.125 GHz this is 1.055e9 voxels/s, or 62.9 volumes/s of a 256-cubed grid.

Floorplan
---------

The outline is 405 x 270 um, exactly 3:2 and on the site and row grid
(7,500 sites of 0.054 um and 1,000 rows of 0.27 um), with the core 1.08 um
inside it. Its area is 109,350 um2. The blocks are sized from their own
utilization targets, so their outlines follow from the RTL:

.. list-table::
   :header-rows: 1

   * - block
     - outline
     - utilization
     - what sets it
   * - ``plane_part``
     - 141.426 x 113.13 um
     - 54%
     - four macro columns of 16.72 um, two 10 um channels between outer and
       inner columns, and a datapath column sized for the routed logic
   * - ``map_engine``
     - 68.958 x 128.52 um
     - 60%
     - logic only, sized for the routed logic in the planned 85:45 shape

Utilization is the standard-cell area, tap cells included and filler and
decap fill left out, plus the macro area, over the core area of the routed
block, spare cells included. The target holds when the figure rounds to
the target's whole percent, and a project check measures it on each block's
final layout.
Scan, the clock tree and repair add area after the floorplan: 1.6% in the
partition and 8% in the map engine, whose hold repair adds most. Each
block's core is sized for its routed area, the netlist's area at the
floorplan times that growth over the target, so the placed blocks stand at
about 53% and 56% and the routed ones stood at 54.16% and 59.71% in
release 1.1. With the spare groups of release 2.0 they stand at 54.38% and
60.37%. In the map engine the spares displace logic enough that setup
repair on global routes, which resizes every cell for slack and area,
took the block to 60.96%, so there it changes only the cells of failing
paths. The
partition's core then grows a site at a time until no M5 strap over its
east SRAM columns' supply pins begins within 0.1 um of their pin edge,
where the strap's VIA45 would stand beside the signal wires' ends closer
than the kit's M4 spacing; that took eight sites. The first
outlines were sized at the floorplan and routed at 55.14% and 64.20%; three
attempts at the routed sizes failed at the top, on setup, on slew and port
buffers, and on static drop and V6 spacing at the map engine's edges, and
the fourth passed (run record Block outlines sized for the routed area).

The four partitions stand in a 2 x 2 block against the south edge, the north
row mirrored about x so that every partition's pins face the horizontal middle
channel. The vertical channel is 11.934 um, the most under 12 um on the
partitions' grid. The horizontal channel is what the
height leaves: 270 um less the core margins, two partitions of 113.13 um and a
north strip of at least 32 um (the PLL's 20 um plus its 5 um keep-out on both
sides, and 2 um to spare) gives 10.53 um. The map engine stands in the west
strip at the channel's west end, with the input FIFO, parser and refill, as
far east as its 8 um gap to the partitions allows with both of its edges at
least 0.1 um clear of the top's M7 straps: where a strap crosses a hardened
block's edge, the block's grid and the core's each put a V6 array on it,
and the kit's cut spacing fails. The vertical channel is too narrow for
rows with taps, so it has none but two repeater bays for the clock tree,
four rows with a tap at each end at the middle of each half of the
channel. The bays take repeaters only: a cell that is no buffer and that
the first legalization puts in a bay moves to the nearest other row, since
no spare group may stand in the channel. The
east strip is 28.4 um wide, the most that keeps the combine and the voxel port
flops within 30 um of the east pins. The output FIFO's register file stands in
the north strip's east end, next to the strip. Only full-cycle paths join it
to the combine and to the port, so it needs no place beside the pins, and the
strip keeps its room for the combine. The PLL stands against the north edge
above the vertical channel, pins facing south.

RTL freeze
~~~~~~~~~~

The RTL, the outline and the block outlines above are frozen from the first
full pass, in which every level was routed to GDS and judged by a whole
sign-off run.
A later change to the RTL needs a reason from a report, a review or a
failing test, and the change names it.

Power grid
----------

The core supply is 0.7 V on ``VDD`` and ``VSS``. The PLL has its own pair,
``VDDPLL`` and ``VSSPLL``, at 0.7 V and 3 mA from dedicated feed points.

Currents
~~~~~~~~

Each level's power on the sustained workload at TT is given twice below:
as sign-off reported it, and with every SRAM taken at the requirements'
assumption of 3 mW for a 256x64 and 1.5 mW for a 128x64. The logic column
is every cell that is not an SRAM, the PLL or a hardened block (clock tree,
registers and gates), and it is the same in both. The figures come from
``scripts/power_split.py`` on the sign-off power reports of the release 2.0
closing run (run record Release 2.0), where each block's activity comes from
the workload run of its own bench and the top's from the top bench. Both
rest on assumed macro power, so both are estimates.

.. Generated by scripts/power_split.py from the sign-off power reports of release 2.0 closing run, commit 67ed671.

.. list-table::
   :header-rows: 1

   * - level
     - logic
     - sign-off
     - at 0.7 V
     - with the requirements' macro power
     - at 0.7 V
   * - ``plane_part``, each of 4
     - 9.7 mW
     - 68.5 mW
     - 97.8 mA
     - 36.7 mW
     - 52.4 mA
   * - ``map_engine``
     - 7.9 mW
     - 7.9 mW
     - 11.3 mA
     - 7.9 mW
     - 11.3 mA
   * - top cells and the elevation table
     - 9.0 mW
     - 13.7 mW
     - 19.5 mA
     - 10.5 mW
     - 15.1 mA
   * - core supply, whole block
     - 55.6 mW
     - 295.4 mW
     - 422.0 mA
     - 165.1 mW
     - 235.9 mA
   * - ``VDDPLL`` (``u_pll``)
     -
     - 2.1 mW
     - 3.0 mA
     - 2.1 mW
     - 3.0 mA

.. sign-off total 297.5 mW, under the requirements' macro power 167.2 mW

Sign-off counts each SRAM's power twice over. The SRAM Liberty gives its
clock pin 1.345 pJ on every edge, about 3.0 mW at 1.125 GHz for both sizes,
and 0.13 mW of leakage. Sign-off is configured with the requirements' 3 and
1.5 mW a macro and adds them on top, so a 256x64 counts 6.15 mW and a 128x64
4.65 mW. A partition's 68.5 mW is thus 58.8 mW of SRAM and 9.7 mW of logic
(clock 1.5, registers 4.3 and gates 3.9 mW), where the requirements'
assumption gives 27 mW of SRAM and 36.7 mW in all. The map engine has no
SRAM, so its figures agree.

At the top, the Liberty views of the partitions and the map engine carry no
power, so sign-off counts each instance with the total of that block's own
sign-off run. The top's reported 297.5 mW is the 295.4 mW of the core supply
in the table plus the PLL's 2.1 mW on its own pair. With the requirements'
macro power the block draws 167.2 mW, 165.1 mW of it from the core supply.

The static drop of every level was signed off at sign-off's currents, the
higher of the two, so the drops in Budget and in the README's status table
bound the drop under the requirements' macro power from above.

Budget
~~~~~~

Static drop is at most 2% a rail, and the drops of the levels add. The top
takes 1.4% (9.8 mV) and each block 0.6% (4.2 mV). The partition measures
0.45% and the map engine 0.28% on their own grids (release 2.0), so a rail's drop at a
partition's cells is the top's drop at the partition's pins plus 0.45%.

Grids
~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - ``plane_part``
     - ``map_engine``
     - top
   * - M1, M2
     - 18 nm rails on every row
     - rails
     - rails
   * - M5
     - 0.12 um at 2.688 um a pair
     - 0.12 um straps, the block's pins
     - 0.12 um at 5.376 um a pair, 0.504 um added over the elevation table
   * - M6
     - 0.288 um at 9.6 um a pair, the block's pins
     -
     - 0.288 um at 9.6 um a pair, and over the map engine
   * - M7
     -
     -
     - 0.544 um at 2.56 um a pair (42% of the layer), landing on the partitions' M6 pins
   * - M8
     -
     -
     - 2 um at 6 um a pair (a third of the layer a net)
   * - M9
     -
     -
     - 2 um at 6 um a pair (a third of the layer a net)

M8 and M9 carry no signals, so they take the layers' widest straps at
their 1 um spacing. M7 carries under 2% of the top's signal tracks, so it
is a dense mesh too: a partition's current runs along its 0.288 um M6 pin
straps only to the nearest M7 strap of its net, at most about 1 um away.
Cut pitches are set by hand above M6 (0.08 um on V6 and V7, 0.114 um on
V8), since the default via arrays break the cut spacing. The elevation
table has wide M5 straps of its own and the core's M6 above them; the M7
offset keeps every M7 strap off the table's west edge, and a 0.6 um band
keeps the core's M6 straps back from the partitions' edges.

Bumps
~~~~~

The core is fed from 16 um bumps, 40 um apart a rail in a checkerboard.
The VDD bumps stand at (11 + 40i, 20 + 40j) um and each VSS bump 20 um east
and 20 um north of a VDD bump. A bump contacts every M9 strap of its net
that lies wholly under it, at the bump's centre: two or three straps, since
the 40 um bump pitch is not a multiple of the 6 um strap pitch. These
contacts are the feed points that sign-off takes. Bumps that would cross
the die edge or the PLL's keep-out are left out, which leaves 68 VDD and 59
VSS bumps. The PLL's pair has one feed point each at the north end of its
own M9 strap.

The array's phase is chosen against the partitions. Sign-off joins a
partition's current at both ends and the middle of each M6 pin strap, so
the partition's middle carries the most current per node. With this phase
each partition's middle is 4 to 5 um from a VSS column and 15 um from a VDD
column, and both rails have a column within 16 um of the elevation table at
the east edge. Twelve phases were compared on one placement; the worst rail
read 1.06% to 1.34% across them, and this one was the lowest.

With a third of M8 and M9 on each net, the mesh is about 1.2 ohm a square
a net (0.401 ohm a square for each layer). A bump over a partition carries
about 9.6 mA (95 mA over 15,700 um2, 1,600 um2 a bump), and its spreading
drop in the mesh, from the 8 um bump to the 22.6 um radius of its share, is
about 9.6 mA x 1.2 / 2 pi x (ln(22.6 / 8) - 0.5), or 1 mV. The router's
grid solver, on the routed layout of commit 174322b with the partitions'
power, puts 0.39 to 0.49 points of the partitions' drop along their pin
straps, 0.2 to 0.36 in the feed points and M9, and about 0.1 each in M8,
M7 and V6 (estimates on the assumed macro power; run record Top power grid
and block outlines). Sign-off's figures for each rail are in the status
table of the README.

Stream packets
--------------

Every packet on ``s_axis`` starts with a header beat and ends with the beat that
carries ``s_axis_tlast``. The header's bits 63:60 give the type. A packet whose
type is not listed, or whose length differs from the table, is dropped and sets
``status_error``. Reserved header and data bits are ignored.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - beats after the header
     - header fields
   * - 1
     - plane data
     - 1024
     - 5:0 plane index, 8 volume start
   * - 2
     - geometry
     - 7
     - none
   * - 3
     - range kernel
     - 128
     - none
   * - 4
     - azimuth kernel
     - 128
     - none
   * - 5
     - elevation kernel
     - 128
     - none
   * - 6
     - PLL settings
     - 1
     - none
   * - 7
     - status
     - 0
     - none

Plane data
~~~~~~~~~~

A plane is 64 beams by 128 samples of unsigned 8-bit detected echo. Data beat
``n`` (0 to 1023) carries beam ``b = n div 16`` and samples ``8*o`` to
``8*o + 7`` with ``o = n mod 16``, sample ``8*o + i`` in bits ``8*i + 7 : 8*i``.

The first plane packet of a volume has the volume start bit set. Plane indices
within a volume run from 0 to E-1, where E is the plane count of the geometry
bound to that volume. The parser expects them in increasing order. A plane
that does not arrive as a whole packet is called missing and reads as zero
(see Missing planes).

Geometry
~~~~~~~~

All positions are in units of 1/256 of a range sample (8 fractional bits).
Signed values are two's complement.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
     - meaning
   * - 1
     - 7:0, 15:8, 23:16
     - ``nx_m1``, ``ny_m1``, ``nz_m1``
     - grid size minus one, 1 to 256 voxels on each axis
   * - 1
     - 29:24
     - ``planes_m1``
     - plane count E minus one, 1 to 64 planes
   * - 2
     - 19:0, 51:32
     - ``x0``, ``dx``
     - signed 20-bit voxel x origin and step
   * - 3
     - 19:0, 51:32
     - ``y0``, ``dy``
     - signed 20-bit voxel y origin and step
   * - 4
     - 19:0, 51:32
     - ``z0``, ``dz``
     - signed 20-bit voxel z origin and step
   * - 5
     - 17:0, 63:32
     - ``el_scale``, ``el_offset``
     - unsigned 18-bit, signed 32-bit elevation mapping
   * - 6
     - 17:0, 63:32
     - ``az_scale``, ``az_offset``
     - azimuth mapping
   * - 7
     - 17:0, 63:32
     - ``rg_scale``, ``rg_offset``
     - range mapping

The host chooses the mappings so that the positions below come out in units of
1/128 of a plane, beam and sample. It must keep ``z0 + z*dz`` above zero,
``dy`` not negative (so that the elevation angle rises with y) and every
coordinate within 20 bits. After reset the geometry is all zeros, which
means a 1x1x1 grid of one plane.

Kernels
~~~~~~~

Each kernel table holds 128 phases. Data beat ``f`` (0 to 127) is the word of
phase ``f``, with four signed 12-bit taps ``t0`` to ``t3`` in bits 11:0, 23:12,
35:24 and 47:36. Bits 63:48 are stored and ignored. A tap of 1024 is a weight of
one. Tap ``i`` weights the window element at offset ``i`` from the window start
(position integer minus one). After reset the tables hold whatever the SRAMs
power up with, so the host sends all three kernels before the first volume.

PLL settings
~~~~~~~~~~~~

The one data beat holds ``fb_div`` (7:0), ``ref_div`` (11:8) and ``out_div``
(15:12). The PLL output frequency is ``f_ref * fb_div / (ref_div * out_div)``.
After reset the control uses 9, 1 and 1, which gives 1.125 GHz from 125 MHz. A
zero ``ref_div`` or ``out_div`` counts as one. Settings must give a core clock
from 125 MHz to 1.125 GHz, the range for which the block is timed and its
reset length derived (Resets), so ``fb_div`` is never zero. With a zero
``fb_div`` the PLL never locks and the core stays on ``ref_clk`` with
``pll_locked`` low, and the next settings packet is still taken.

Status
~~~~~~

``status_error`` is set when a packet is dropped or cut, and it stays set
until a status packet or ``rst_n`` clears it. A status packet is a header
alone, with ``s_axis_tlast`` on the header beat. Every packet's error is
raised in the cycle that the parser takes or ends that packet, in stream
order, and a status packet clears ``status_error`` in the cycle that the
parser takes it. Every error from a packet ahead of it in the stream is
therefore cleared, and an error from a packet behind it sets the bit again.
A status packet with data beats has the wrong length, so it is dropped and
sets ``status_error``.

``s_axis_aresetn`` cuts only the packet that the parser has opened, whose
header it has taken. That packet raises its error when the parser next
works on its data, a few core cycles after the reset reaches the core side
when the parser is reading data, or later when it is still busy with the
header (waiting for a ring slot, the PLL, the map engine or the end of a
volume). Either way the error comes before the parser takes any packet that
is sent after the reset, but it may come microseconds after the reset, and a
status packet sent first clears it a cycle or two after it rises. A packet
that the parser had already taken whole raises nothing. Packets whose header
had not reached the parser, still in the input FIFO or its clock crossing
when the reset arrives, are emptied with the FIFO and raise nothing. A plane
lost so is later marked missing like a skipped plane, and a kernel packet
cut so keeps the phases that it wrote.

After a fabric reset the host sends again every packet that the reset may
have cut or emptied: every packet with a beat among the last 17 beats
accepted at the port before ``s_axis_aresetn`` fell, or with a beat accepted
after it fell (Resets gives the bound). Packets further back were taken
whole. A volume spans the packets from its start, the plane packet with the
volume start bit, through its plane E-1, or up to the next volume start when
the host sends that first. The restart point is the start of the volume
whose span holds the oldest of these packets, or that packet itself when no
volume's span holds it. A volume with planes still to be sent when the reset
falls is thus sent again from its start, even when the reset touched none of
its packets: the marker volume below ends it, and its planes sent after the
marker volume would be dropped for their index. The host then sends, in this
order:

1. a marker volume: a geometry of one plane and a grid of one voxel, or of
   another size as below (within the host's rules under Geometry), then
   plane 0 with the volume start bit and its 1024 data beats. Its start ends
   any volume left open, marking the planes that had not arrived as missing,
   so that kernel packets are taken again after it;
2. the last range, azimuth and elevation kernels sent before the restart
   point, since a kernel packet that the reset cut leaves its table half
   written, and a volume uses the tables in effect when its start is taken;
3. the last geometry sent before the restart point (all zeros if none was),
   which the marker volume's geometry has replaced;
4. every packet from the restart point on, in stream order, status packets
   excepted.

PLL settings sent before the restart point need not be sent again: the
parser took them whole, and any still pending apply at the marker volume's
start.

At the port, volumes started before the restart point come out once, as the
reset did not touch them. Every volume that leaves the port after them and
before the marker volume is a first copy of a volume that the host sends
again. A first copy may have planes that the reset cut or emptied marked
missing, and it cannot be told from a whole one at the port, so these
volumes and the marker volume are dropped behind the port. The copies that
follow the marker volume are whole. Behind the port the marker volume is
told by its size: it is the first volume of one voxel after the volumes
started before the restart point. A host that sends again a volume of one
voxel gives the marker volume a grid of another size that none of the
volumes sent again has, such as two voxels along x, and the marker volume is
then the first volume of that size.

The cut shows in ``status_error`` for sure once the marker volume has left
the port, since the cut raises its error before the parser takes the marker
volume's geometry, the first packet sent after the reset. The host reads the
bit then, and only after that sends a status packet.

In the next-state equation of ``status_error`` an error wins over a clear
in the same cycle. The two never meet at the ports. The parser takes one
packet at a time, a clear comes only from a status header, and a cut is seen
only while a packet is open, so the rule stands in the equation alone.

A status packet changes nothing else. Geometry, kernels, PLL settings, the
ring and the voxels in flight or in the output FIFO are the same with or
without it, within a volume or between volumes. Release 1.1 drops a type-7 packet as an unlisted
type and sets ``status_error``.

Arithmetic
----------

Shifts written ``>>>`` are arithmetic (floor) shifts of two's complement
values. ``clamp16(v)`` limits ``v`` to -32768..32767.

CORDIC vectoring
~~~~~~~~~~~~~~~~

``cordic(x, y)`` takes signed inputs sign-extended to 24 bits, with ``x`` not
negative, and runs 16 iterations ``i = 0..15``::

    if y >= 0:  x, y, a = x + (y >>> i), y - (x >>> i), a + T[i]
    else:       x, y, a = x - (y >>> i), y + (x >>> i), a - T[i]

with ``a`` starting at zero, 20-bit signed, in units of 2^-16 rad, and
``T[i] = round(atan(2^-i) * 65536)``. Both right-hand sides use the old ``x``
and ``y``. It returns the magnitude ``x`` (24 bits, about 1.6468 times the
true length) and the angle ``a``. x and y are held in 24 bits without
overflow for every legal geometry.

Row planning
~~~~~~~~~~~~

For a row (y, z), with ``Y = y0 + y*dy`` and ``Z = z0 + z*dz`` in 20 bits::

    (m, phi) = cordic(Z, Y)
    rho      = (m * 39797) >> 16                          # removes the CORDIC gain
    pe       = clamp16((phi * el_scale + el_offset) >>> 16)

``pe`` is the elevation position in 1/128 planes, and ``ce = pe >>> 7`` its
integer part.

Traversal
~~~~~~~~~

The grid is visited slab by slab in elevation cells ``c = 0..E-1``. Within a
cell, z runs outer, then y, then x. The planner keeps a next row ``ynext[z]``
for every z, all zero at the start of the volume::

    for c in 0 .. E-1:
        for z in 0 .. NZ-1:
            while ynext[z] < NY:
                row = (ynext[z], z)
                if ce(row) > c and c < E-1: break      # belongs to a later cell
                emit row in cell c
                ynext[z] += 1

Every row is emitted exactly once. Rows with ``ce < 0`` normally go to cell 0
and rows with ``ce > E-1`` to the last cell. A row with ``ce < 0`` or
``ce > E-1`` lies outside the scanned sector, and all its voxels are zero in
whatever cell it is emitted. A row inside the sector that is emitted in cell
``c`` with ``ce < c`` can only come from rounding near a cell boundary. Its
elevation position is raised to ``c*128``. Every emitted row that is inside the sector therefore uses
``fe = max(pe, 128*c) - 128*c``, the elevation phase in 0..127, and the planes
``c-1 .. c+2``.

Each row of NX voxels is followed by the next emitted row. ``vox_row_end``
marks the last voxel of every row and ``vox_vol_end`` the last voxel of the
volume. ``vox_row_y`` and ``vox_row_z`` carry the row's y and z indices with
every voxel, so the renderer never has to repeat the planner's arithmetic.

Voxel positions
~~~~~~~~~~~~~~~

For voxel x of a row, with ``X = x0 + x*dx`` in 20 bits::

    (r, theta) = cordic(rho, X)
    pa = clamp16((theta * az_scale + az_offset) >>> 16)
    pr = clamp16((r * rg_scale + rg_offset) >>> 16)
    b0 = (pa >>> 7) - 1,   fa = pa & 127
    s0 = (pr >>> 7) - 1,   fr = pr & 127

The window covers beams ``b0 .. b0+3`` and samples ``s0 .. s0+3``. Beam ``b0+j``
is inside when it lies in 0..63 and sample ``s0+i`` when it lies in 0..127.
Elements outside the plane are read from a clamped address and forced to zero
as data before they are multiplied.

Bank mapping
~~~~~~~~~~~~

Partition ``k`` holds ring slots ``k`` and ``k+4``. Plane ``p`` goes to slot
``p mod 8``, so to partition ``p mod 4`` and slot half ``h = (p mod 8) div 4``.
Sample ``s`` of beam ``b`` is stored in bank ``m = (b mod 4) + 4*((s div 8) mod 2)``
at word address ``{h, b div 4, s div 16}`` (1 + 4 + 3 bits), byte lane
``s mod 8``. A 4x4 window touches each beam residue once and at most two
consecutive octets, whose parities differ, so each of the eight banks is read
exactly once per voxel.

For bank ``m = r + 4*q`` the map engine sends the 7-bit address
``{bank_beam div 4, bank_octet div 2}``, where ``bank_beam`` is the window beam
with residue ``r`` and ``bank_octet`` is the octet of parity ``q`` among
``s0 div 8`` and ``s0 div 8 + 1``, each clamped to 0..63 and 0..15.

Filters
~~~~~~~

With ``S[j][i]`` the window sample at beam ``b0+j`` and sample ``s0+i`` (zero
outside), range taps ``kr`` from the range table at phase ``fr`` and azimuth
taps ``ka`` at phase ``fa``::

    R[j] = (sum_i S[j][i] * kr[i] + 128) >>> 8          # 14-bit signed
    A    =  sum_j R[j] * ka[j]                          # 28-bit signed
    P    = (A + 512) >>> 10                             # 18-bit signed partial

Partition ``k`` returns the partial of the plane that it holds for the voxel.
With ``rot = (c-1) mod 4``, that plane is ``c - 1 + t`` with
``t = (k - rot) mod 4``, and it is weighted by elevation tap ``ke[t]`` at phase
``fe``. A plane outside 0..E-1, a missing plane, and every plane of a row
outside the sector has its elevation mask bit clear, and its partial is
forced to zero as data::

    V     = sum_k P[k] * ke[t(k)]                       # 32-bit signed
    voxel = min(max((V + 2048) >>> 12, 0), 255)

Every intermediate fits its width for any 8-bit samples and 12-bit taps, so
nothing saturates before the last step.

Pipeline and flow control
-------------------------

The only stall point is the map engine's issue stage. Everything after it is a
fixed-latency pipeline that carries a valid bit and never stalls.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - map engine output register (``win_`` bus), refill output register (``fill_`` bus)
   * - 1
     - partition input register
   * - 2
     - SRAM access (address at the macro pins)
   * - 3
     - read data and kernel word registers
   * - 4
     - window select and beam order
   * - 5-6
     - range multiply
   * - 7
     - range four-tap sum and rounding
   * - 8-9
     - azimuth multiply
   * - 10
     - azimuth sum and rounding, partition output register
   * - 11
     - partial at the combine input register
   * - 12-13
     - elevation multiply
   * - 14
     - four-partial sum
   * - 15
     - rounding and clamp, output FIFO write

The latency from the map engine output register to the combine input register
is 11 cycles in all four instances, against a limit of 13. A repeater stage at
the top, if flat timing needs one, goes on every ``win_`` and ``fill_`` route
alike and raises it to 12.

Credits
~~~~~~~

The output FIFO has 48 entries: a register file of 46 words, a skid register
and the port register. The register file is read whenever the skid register is
empty. The word read goes to the port register if that is empty or its voxel
is taken in the same cycle, and to the skid register otherwise. The read
decision comes from flops alone, so ``vox_ready`` reaches only the enables of
the two port registers and a few control flops, all beside the east pins.

The map engine starts with 48 credits, spends one for each voxel that it
issues and gets one back for each voxel that leaves the port
(``credit_return``, one cycle after the transfer). The loop from an issue to
the credit coming back is 19 cycles when the FIFO is empty: 16 cycles to the
FIFO write, one to ``vox_valid``, one to ``credit_return`` and one to the
credit count. With ``vox_ready`` high the map engine never runs out of
credits, so it issues every cycle.

Refill write slots
~~~~~~~~~~~~~~~~~~

Refill writes use the macros' only port. A write slot is a cycle in which the
map engine output register carries no voxel. The refill controller raises
``fill_req`` while it holds a word. The map engine answers with ``fill_grant``
one cycle ahead of the slot, and the refill controller loads the word into its
output register in the slot cycle, so that the word and the empty ``win_``
cycle reach the macro pins together. While voxels are waiting to issue, the map
engine grants at most one slot in every 16 cycles. While it has nothing to
issue it grants every cycle. The macros' ``ce_in`` is (voxel valid or write).
No macro ever sees a write in a cycle with a valid read.

Ring of planes
~~~~~~~~~~~~~~

The map engine tracks each of the eight slots: busy, loaded, missing, the
plane index and the parity of the volume that it belongs to. Volumes are
counted in stream order from reset, starting at parity 0.

1. A slot is free when it is not busy. The refill controller claims slot
   ``p mod 8`` for plane ``p`` (``ring_claim``) only when it is free, which
   makes it busy and not loaded.
2. After the plane's last write has left the refill output register, the
   controller marks the slot loaded (``ring_load``). A missing plane is marked
   loaded and missing without writes.
3. A row of cell ``c`` issues only when every plane ``c-1 .. c+2`` that lies in
   0..E-1 is loaded in its slot with the row's volume parity. Masked planes are
   not waited for.
4. When the issue stage takes up a row of cell ``c``, every slot of the same
   volume that holds a plane below ``c-1`` is freed. When the last voxel of a
   volume issues, every slot of that volume is freed.

Because each plane is read only by the cells ``p-2 .. p+1``, plane ``p+8`` can
be claimed as soon as the first row of cell ``p+2`` is taken up, and a slot is
never freed while a read of it is still to be issued. Reads and writes share
one pipeline, so a write never overtakes a read issued before it.

Volumes, geometry and kernels
-----------------------------

Geometry and PLL settings are parsed into pending registers without holding
the stream. A volume starts with a plane packet that has the volume start bit
set. At that header the parser first completes the previous volume, marking
its planes that have not arrived as missing. If PLL settings are pending it
then waits until no voxel of an earlier volume is in flight and applies them
(see Clocks). A voxel is in flight from its issue until it reaches the
combine input register; voxels of an earlier volume still in the output
FIFO then may leave on ``ref_clk`` or on the new PLL clock, with their
values and order unchanged. It then binds the pending geometry to the new
volume, writes it into the map engine over the ``cfg_`` port once the map engine is ready for
another volume (``cfg_ready``), and pulses ``cfg_start``. The map engine starts
planning that volume only when it has finished issuing the previous one.
Geometry sent between volumes therefore applies to the next volume in stream
order, whatever the timing.

A kernel packet is legal between volumes, after the last plane of a volume
(plane E-1, whether it arrived whole or not) and before the next volume start,
or before the first volume. It waits in the parser until the last voxel of
every started volume has reached the combine input register, which needs no
further stream data, and is then written into its table through write slots.
A pipeline that is only momentarily empty, for example for lack of credits,
does not count. Kernels therefore change only between volumes. A kernel packet
that arrives while planes of the current volume are still expected is dropped
and sets ``status_error``. A kernel packet cut short leaves the phases that it
wrote and sets ``status_error``. One that is too long writes its 128 phases,
drops the rest and sets ``status_error``.

Missing planes
~~~~~~~~~~~~~~

A plane packet that is cut short, too long, cut by a reset of the fabric side,
or whose plane index skips ahead, leaves one or more planes missing. A missing
plane is marked loaded and missing in its slot, and every partial read from it
is forced to zero. The volume then finishes normally, and the next volume
start realigns the stream. A plane index at or below one already seen in the
volume (a header counts as seen even if its packet is then cut short), or at
or above E, is dropped with ``status_error``. A plane packet without the
volume start bit before the first volume is dropped the same way. A plane
index that skips ahead marks the skipped planes missing without setting
``status_error``, because no packet was seen to fail. A volume start whose
plane index is not 0 marks the planes below it missing. A volume start packet
that is dropped or cut short still starts its volume. A volume start dropped
for its index marks no plane missing and counts as no plane seen.

``status_error`` stays set until a status packet or ``rst_n`` clears it (see
Status).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk_core``
     - ``u_pll`` output through the glitch-free switch
     - 0.889 ns
     - map engine, partitions, core side of the top
   * - ``clk_ref``
     - port ``ref_clk``
     - 8 ns (10 ns in shift)
     - PLL control, core tree in bypass and shift
   * - ``clk_fabric``
     - port ``s_axis_aclk``
     - 1.0 ns (10 ns in shift)
     - input FIFO write side
   * - ``clk_vox``
     - generated on port ``vox_clk`` from the core tree
     - follows the core
     - forwarded clock

.. list-table::
   :header-rows: 1

   * - mode
     - core tree
     - case analysis
   * - ``func``
     - ``clk_core``, switch on the PLL
     - ``scan_mode`` 0, ``scan_en`` 0, ``pll_bypass`` 0
   * - ``bypass``
     - ``clk_ref`` at 8 ns
     - ``pll_bypass`` 1
   * - ``shift``
     - ``clk_ref`` at 10 ns, forced by ``scan_mode``
     - ``scan_mode`` 1, ``scan_en`` 1

After reset the core runs on the reference clock. The PLL control programs the
dividers, waits for lock to be seen high for 16 consecutive reference cycles
after its synchronizer, and moves the switch to the PLL. ``pll_locked`` shows
that state: it rises about three reference cycles after the core starts on
the PLL, once the switch's state has crossed back to the control, and falls
before the core leaves the PLL, so it is never high while the core runs on
``ref_clk``. To apply new settings the control moves the core back to the
reference clock, reprograms the PLL and waits for lock again. ``pll_bypass`` is
a static strap that keeps the PLL powered down and the core on the reference
clock. A static mux after the switch selects ``clk_ref`` whenever
``pll_bypass`` or ``scan_mode`` is high. The switch's PLL-side flops clear
asynchronously on ``rst_n``, and its reference side also returns to the
reference clock in the reference domain's own reset, so the core gets a clock
even when the PLL output has stopped with its side of the switch set.

Clock tree
~~~~~~~~~~

The core tree starts at the PLL's output, in the north strip above the
vertical channel. The switch gates each side with its own clock gate and
merges them in an OR gate, and the static mux after it selects ``clk_ref``
in bypass and shift. One SLVT BUFx12f root buffer follows the mux, and the
tree builder balances the register, clock gate, SRAM and block clock pins
below it with SLVT buffers from BUFx4 to BUFx12f, to a skew target of
30 ps. Each block is a sink at its ``clk`` pin, whose view already holds
the block's own tree, so the top clocks the blocks earlier than its own
registers by about their insertion delay (in the flat run of release 1.1,
``u_map/clk`` at 252.5 ps and the partitions' ``clk`` at 325.5 to
327.6 ps after the PLL output at SS, late, against 356.2 to 504.9 ps at the
top's registers; sign-off put the mean register arrival at 422.9 ps at SS).
The reference clock reaches the mux from
``ref_clk`` on the north edge, and the fabric clock has its own tree from
``s_axis_aclk`` in the west strip.

The voxel port flops are the 27 flops that launch the voxel outputs and
the registers that ``vox_ready`` reaches through combinational cells (the
skid registers, ``skid_valid`` and ``credit_return`` besides those 27).
After the tree is built, the launching flops move to a leaf of their own,
a twin of ``vox_valid``'s leaf buffer on the same branch, placed beside
them; the other ``vox_ready`` registers move to a second twin beside them;
and the forwarded clock leaves from a third twin, so that ``vox_clk``
follows the arrival at every voxel port flop at every corner, within the
30 ps that the requirements allow (a project check measures it on the
routed top at SS and FF: 8.3 ps and 5.2 ps over 55 flops in the closing
run of release 2.0, commit 67ed671). Each new cell of the tree, and of every repair,
that stands in a placement region's box joins that region before it is
legalized, so that it stays beside its sinks.

The tree builder bounds its leaf clusters but not the nets above them, and
it legalizes its own buffers, which the east strip's regions and the
channel mouth's blockage keep out. Three steps after it build the top's
tree to the slew target:

- From the leaves up, each tree buffer and clock gate moves to the centre
  of its loads where that shortens its net's reach by more than 15 um, and a
  buffer joins the region that the centre stands in. A cell behind the
  clock mux or a port moves only where the longer of its input and output
  nets gets shorter; one behind another tree cell only where its input net
  then reaches no farther than before or than 55 um.
- A net of buffers and gates that still reaches more than 65 um, or 40 um
  behind a clock gate, is split: its loads are grouped around the farthest
  one, and each group gets a BUFx12f at its median or a repeater on the way
  to it, on the nearest row within the reach, so that every load of the net
  gets one new buffer.
- A tree buffer that still drives more than 40 um is sized up to BUFx12f.
- A clock gate that drives more than 16 registers with no buffer below it
  takes ICGx5, whose clock pin loads its leaf as ICGx4 does. On release
  2.0's first full run, six of the combine's stage gates drove their 31
  registers so, at 52.8 ps at TT.

In the closing run of release 1.1 (commit 8911c61) the project's check
read 45.7 ps at TT at the top's worst clock pin, none of 6,014 pins over
50 ps, and 44.8 and 45.1 ps in the partition and the map engine. Sign-off
read 27.8 ps at the top's register pins (limit 60 ps) and the port
registers within 6.9 ps (SS) and 8.4 ps (FF) of the mean arrival (limit
44.45 ps). The project's target is 50 ps at TT at every pin of the tree,
10 ps inside sign-off's 60 ps at the register pins; a project check
measures it on each level's final layout at SS, TT and FF and in every
mode, and fails at TT.

Resets
------

Both resets are active low inputs and may be asserted at any time. Each is
synchronized in every domain that it clears: two flops that assert
asynchronously and release on the clock, then one plain flop, so that the
synchronous-reset logic sees both edges on its own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n``
     - the core and reference domains, the clock switch (asynchronously, to the
       reference side), both pointers of the input FIFO
     - 64 ns
   * - ``s_axis_aresetn``
     - the fabric side, both pointers of the input FIFO
     - 64 ns

The minimum length is eight reference cycles, which covers the switch moving
to the reference clock, three core cycles at the slowest core clock (8 ns) to
reach the synchronous logic, and the synchronizer into the other side of the
FIFO.

``rst_n`` alone: the whole core and the PLL control restart as after power-up,
with geometry, ring, credits and FIFOs in the reset state and the core on the
reference clock. The SRAMs keep their contents, but the host must send the
kernels again before the next volume, because a reset can cut a kernel packet. The fabric side keeps its packet position, ``s_axis_tready``
is low until both sides are out of reset, and the parser drops beats up to the
next start of packet. ``vox_valid`` is low while the core is in reset.

``s_axis_aresetn`` alone: the input FIFO empties. The parser treats the packet
that it was reading as cut short (a plane then becomes missing) and drops beats
up to the next start of packet, which is the first beat after the reset.
Everything already past the FIFO continues. ``s_axis_tready`` is low until
both sides are out of reset.

A domain enters reset at most three rising edges of its own clock after the
reset input falls, and leaves it three edges after the input rises. So
``s_axis_tready`` is low from the third ``s_axis_aclk`` edge after either
reset asserts, and ``vox_valid`` from the third core edge after ``rst_n``
asserts: no beat is accepted and no voxel is transferred at or after that
edge until the domain leaves reset.

The input FIFO holds 16 words. It accepts a beat only when an entry is free
for it, so the beat in its input register counts among the 16, and the
parser's word register at its output holds one more. At most 17 beats that
the port has accepted therefore wait for the parser at any time, and a
fabric reset can lose only these and any beat accepted after
``s_axis_aresetn`` falls (see Status). Each word carries a start-of-packet
bit, set when the previous accepted beat had ``s_axis_tlast`` or when it is
the first beat after ``s_axis_aresetn``. Beats that the parser drops while it
looks for the next start of packet after a reset do not set
``status_error``.
``s_axis_aresetn`` does not clear ``status_error``. The packet that it cuts
sets the bit before the parser takes any packet sent after the reset, so a
status packet sent after the reset clears it (see Status).

Scan
----

Full scan uses ``SDFH`` flops, swapped in and stitched by the project's own
database script after the floorplan. Every chain stays on one clock.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - top core
     - ``clk_core``
   * - ``scan_in[2]``, ``scan_out[2]``
     - top reference side
     - ``clk_ref``
   * - ``scan_in[3]``, ``scan_out[3]``
     - top fabric side
     - ``clk_fabric``
   * - ``scan_in[5:4]``, ``scan_out[5:4]``
     - ``u_map``
     - ``clk_core``
   * - ``scan_in[7+2k:6+2k]``, ``scan_out[7+2k:6+2k]``
     - ``u_plane<k>``
     - ``clk_core``

The two asynchronous flops of each reset synchronizer and the clock
switch's enable flops use ``DFFASRHQNx1``, stay off the chains and are
bypassed or forced by ``scan_mode``. Each synchronizer's third flop, the
plain one, is a scan flop on its domain's chain; ``scan_mode`` bypasses the
synchronizer's output, so shift and capture do not depend on it. Clock
gates are ``ICGx*`` cells behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``. Besides these, the spare flops
below are the only flops off the chains. The placement check and the scan
flush count them apart and fail on any other flop that is not on a chain.

Spare cells
-----------

From release 2.0 every level holds spare cells, so that a later fix can be
made in the metal layers alone. They come in groups of 16 cells, all of the
regular threshold flavour:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs tied to
   * - ``INVx2``
     - 2
     - ``TIELO``
   * - ``BUFx2``
     - 2
     - ``TIEHI``
   * - ``NAND2x1``
     - 2
     - ``TIEHI``
   * - ``NOR2x1``
     - 2
     - ``TIELO``
   * - ``AOI22x1``
     - 1
     - ``TIEHI``
   * - ``OAI22x1``
     - 1
     - ``TIELO``
   * - ``XOR2x1``
     - 1
     - ``TIELO``
   * - ``XNOR2x1``
     - 1
     - ``TIEHI``
   * - ``DFFHQNx1`` (plain, no scan)
     - 2
     - ``TIELO`` at ``D``, ``CLK`` on the core clock
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the group's own ties

A cell is named ``spare_g<N>_<kind>``, where ``N`` numbers the groups of its
level (``spare_g7_nand2_1``, ``spare_g7_dff_0``), and the ties drive nets
``spare_g<N>_high`` and ``spare_g<N>_low``. Outputs are left open. The gates
and ties are ``dont_touch``. The flops are left free, because the tree
builder stops on a ``dont_touch`` sink.

Each level has its own groups, so a fix inside a partition changes all four
instances alike. The groups are inserted in the placement stage, after the
scan stitch and before the clock tree. A grid of 30 um squares covers the
core, and every square that holds logic at its legal place gets one group,
at the room nearest the centre of that logic. A logic cell still more than
16 um from every group gets a group at the room nearest to it, which leaves
9 um for the moves of legalization and repair. The route stage's repair
adds cells after that, so once it has run, any logic cell more than 20 um
from every group gets a further group at the room nearest to it, legalized
with the repair's cells before detailed routing. Groups stand
on rows only, so they stay out of macro halos and the channels that have no
rows, and never in a hard blockage (the PLL's keep-out, the channel mouth),
the repeater bays or the clock trunk's corridor, which is the vertical
channel from the core's south edge up to the PLL's keep-out. At the top, a
group whose point falls in a placement region (voxel port, voxel side,
output FIFO) joins that region, so that the port and the combine have
spares beside them. Their pins are reached on M2 and M3 like those of any
other cell.

Logic cells are the cells that compute: gates and registers. Buffers,
delay cells, clock cells (any cell that drives a clock net), taps, fill and
ties are not. Every logic cell must lie within 25 um of a group, measured on
the routed level from the cell's centre to the nearest point of the
group's outline (the spare reach, checked by ``make spare-reach-check``).

Each spare flop's ``CLK`` is connected at insertion to the level's ungated
core clock: ``clk`` ahead of every clock gate in the partition and the map
engine, and ``clk_core`` at the output of the static clock mux
(``u_clock_mux``) at the top, never a gated branch, ``clk_ref`` or
``clk_fabric``. The tree builder balances them as ungated sinks, so a fix
that uses one adds no sink to the tree. The flops of a group added after
the route stage's repair, when the tree is built, join the leaf of the
nearest register that the ungated core clock reaches through buffers
alone. With ``D`` tied and ``QN`` open they
start and end no timed path.

Spares count like any other cell in utilization, cell counts, the SLVT
share, clock slew and power. On release 2.0 they stand as follows (run
record Release 2.0). The shares count each level's own standard cells, taps
included and fill left out, so the top's leave out its blocks. The top's
share is the largest because its logic lies in narrow strips and channels,
where a square holds little logic and still takes a group.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - flops
     - area
     - share of cells
     - share of cell area
     - reach
   * - ``plane_part``
     - 18
     - 288
     - 36
     - 34.64 um2
     - 2.22% of 12,951
     - 1.71% of 2,023.4 um2
     - 17.95 um
   * - ``map_engine``
     - 22
     - 352
     - 44
     - 42.34 um2
     - 1.31% of 26,824
     - 0.84% of 5,054.3 um2
     - 14.34 um
   * - ``scan_converter``
     - 59
     - 944
     - 118
     - 113.55 um2
     - 4.95% of 19,075
     - 3.55% of 3,199.2 um2
     - 14.20 um
