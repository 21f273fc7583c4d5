Volume scan converter interface
===============================

The block has one stream input, one voxel output, a reference clock, two
resets, three straps and the scan ports. It has no register port: geometry,
kernels and PLL settings arrive as packets on the stream (specification,
Stream packets). This page gives what is seen at every port and in every
register that a packet sets, and what happens wherever two requests can meet
on one resource.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``s_axis_aclk``
     - in
     - 1
     -
     - fabric clock, 1.0 GHz, asynchronous to every other clock; may stop
       outside the resets
   * - ``s_axis_aresetn``
     - in
     - 1
     - async
     - fabric-side reset, active low, at least 64 ns
   * - ``s_axis_tdata``
     - in
     - 64
     - fabric
     - stream beat (packet formats in the specification)
   * - ``s_axis_tvalid``
     - in
     - 1
     - fabric
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - fabric
     - beat accepted at a rising edge with ``s_axis_tvalid``; low while
       either reset is active and until both sides are out of reset
   * - ``s_axis_tlast``
     - in
     - 1
     - fabric
     - last beat of a packet
   * - ``vox_clk``
     - out
     - 1
     -
     - forwarded core clock, within 30 ps of the voxel port flops' clock
   * - ``vox_data``
     - out
     - 8
     - vox
     - voxel value
   * - ``vox_valid``
     - out
     - 1
     - vox
     - a voxel is offered; low while the core is in reset
   * - ``vox_ready``
     - in
     - 1
     - vox
     - the renderer takes the voxel at a rising edge with ``vox_valid``
   * - ``vox_row_end``
     - out
     - 1
     - vox
     - the voxel is the last of its row
   * - ``vox_vol_end``
     - out
     - 1
     - vox
     - the voxel is the last of its volume
   * - ``vox_row_y``, ``vox_row_z``
     - out
     - 8 each
     - vox
     - y and z index of the voxel's row
   * - ``ref_clk``
     - in
     - 1
     -
     - reference clock, 125 MHz
   * - ``pll_locked``
     - out
     - 1
     - ref
     - the core runs on the locked PLL; rises about three reference cycles
       after the core starts on the PLL and falls before it leaves it
   * - ``rst_n``
     - in
     - 1
     - async
     - core and reference reset, active low, at least 64 ns
   * - ``pll_bypass``
     - in
     - 1
     - static
     - strap: PLL powered down, core on ``ref_clk``
   * - ``scan_mode``
     - in
     - 1
     - static
     - strap: test mode, core tree on ``ref_clk``, reset synchronizers
       bypassed
   * - ``scan_en``
     - in
     - 1
     - ref
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 14 each
     - per chain
     - scan chains (specification, Scan)
   * - ``status_error``
     - out
     - 1
     - core
     - set when a packet is dropped or cut, and held until a status packet
       or ``rst_n`` clears it

A transfer happens on ``s_axis`` at a rising edge of ``s_axis_aclk`` with
``s_axis_tvalid`` and ``s_axis_tready`` high, and on the voxel port at a
rising edge of ``vox_clk`` with ``vox_valid`` and ``vox_ready`` high. The
block holds ``vox_data`` and its markers stable while ``vox_valid`` is high
and ``vox_ready`` low. It may raise ``vox_valid`` whenever it has a voxel,
whatever ``vox_ready`` is. The voxel order is fixed by the specification
(Traversal) and does not depend on timing or back-pressure.

Packet-set registers
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - register set
     - written by
     - takes effect
   * - pending geometry
     - a whole geometry packet
     - bound to the next volume at its first plane packet; the last whole
       packet before that header wins
   * - active geometry
     - the volume start
     - for every row and plane count of that volume
   * - pending PLL settings
     - a whole PLL settings packet
     - at the next volume start, once no voxel of an earlier volume is in
       flight
   * - range, azimuth and elevation kernel tables
     - kernel packets between volumes
     - from the next volume on
   * - ring slot state (busy, loaded, missing, plane, volume parity)
     - plane headers, the refill writes and the issue stage
     - as in the specification (Ring of planes)
   * - ``status_error``
     - set by a dropped or cut packet, cleared by a status packet (type 7,
       header only)
     - in the cycle that the parser takes the packet, in stream order
       (specification, Status)

A geometry or PLL packet cut short or too long changes nothing. The reset
values are all-zero geometry (a one-voxel volume of one plane) and PLL
settings 9, 1, 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - a refill write and a window read of one bank
     - never in one cycle: a write slot is a cycle with no voxel at the macro
       pins. The read issued before the slot returns the old word and every
       read issued after it the new one, because both travel the same
       pipeline.
   * - a plane load and the release of its slot
     - the slot is claimed only after its last reader has been issued (the
       issue stage took up a row of a cell above ``p+1``, or the volume's
       last voxel issued). A plane waits in the stream for its slot; other
       packets behind it wait too.
   * - a kernel packet during a volume
     - dropped, with ``status_error``, if planes of the current volume are
       still expected. Between volumes it waits, holding the stream, until no
       voxel is in flight (specification, Volumes, geometry and kernels),
       then writes its table.
   * - a geometry or PLL packet during a volume
     - stored as pending without holding the stream; applies from the next
       volume start.
   * - back-pressure against credits
     - the map engine issues only with a credit left. With ``vox_ready`` low
       the output FIFO fills to 48 voxels and issue stops; nothing is
       dropped. Each transfer returns a credit one cycle later.
   * - a PLL settings packet during traffic
     - stored as pending. At the next volume start, once no voxel of an
       earlier volume is in flight, ``pll_locked`` falls, the core moves to
       ``ref_clk``, the PLL relocks and the core moves back. Voxels still in
       the output FIFO may leave on ``ref_clk`` or on the new clock. Values
       and order are unchanged, only slower while on ``ref_clk``.
   * - a volume start while the previous volume lacks planes
     - the missing planes are marked missing (read as zero), the previous
       volume finishes, and the new one starts.
   * - a plane index repeated, below the last one, or at or above E
     - the packet is dropped with ``status_error``; the ring is unchanged.
   * - ``s_axis_aresetn`` during a plane packet
     - the FIFO empties, the plane becomes missing, and the volume finishes
       with all its voxels. If the parser had taken the plane's header,
       ``status_error`` is set when the parser next works on the plane's
       data (a few core cycles after the reset reaches the core side, later
       while the header still waits for a slot, the PLL or the map engine),
       and always before any packet sent after the reset is taken. A plane
       that the parser had already taken whole is kept and sets nothing.
       Packets whose header was still in the FIFO are lost and set nothing.
       What the host sends again, and which volumes then leave the port
       twice, is in the specification (Status).
   * - a status packet behind a packet that sets ``status_error``
     - the status packet clears it, whatever the time between the two.
   * - a status packet ahead of a packet that sets ``status_error``
     - the bit is set again by the packet behind, even when the two are
       taken in consecutive cycles.
   * - a status packet as the first packet after ``s_axis_aresetn`` cut a
       plane packet
     - the cut sets ``status_error`` first, and the status packet clears it
       a cycle or two later, possibly microseconds after the reset. A host
       that must see the cut reads the bit before it sends a status packet,
       once the marker volume that leads what it sends again has left the
       port (specification, Status).
   * - a status packet and an error in the same cycle
     - the error wins and ``status_error`` stays set. The two never meet at
       the ports, because the parser takes one packet at a time and a cut is
       seen only while a packet is open. The rule stands only in the
       register's next-state equation.
   * - a status packet in mid-volume
     - taken in stream order between two plane packets, without waiting for
       the volume. Only ``status_error`` changes: the ring, the geometry,
       the kernels and every voxel in flight or in the output FIFO are
       unchanged.
   * - ``rst_n`` during any traffic
     - voxels in flight and in the output FIFO are lost, ``vox_valid``
       falls, the stream is held
       off, and the parser restarts at the next start of packet.
