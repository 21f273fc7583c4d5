Design review
=============

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it. A second round of cases
(R1 to R6) came later, from the plan and the requirements alone, and a third
(S1 and S2) on the status packet of release 1.2, from its specification and
the parser's RTL. A fourth (DR12 to DR14) read the plan of release 2.0's
spare cells against the project as released, where the spares meet the
rest of the design and its checks. Each row
gives the case that failed, how bad it was, what the specification now says,
and the run that shows it. The runs are those of the top-level testbench
(``tb/README.rst``) and of the flow (``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - At elevation cell 0 the window needs plane -1 (slot 7), which is never
       written. The map engine waits for it forever, or reads the previous
       volume's last plane. The last cell needs plane E in the same way.
     - high
     - The map engine issues a 4-bit elevation mask. Masked partials are
       forced to zero as data, and masked planes are never waited for.
     - Bench runs ``workload`` and ``edges`` (first and last cells against
       the model). Four-state reset check: no X on ``vox_data``.
   * - DR2
     - The clock switch's PLL-side enable flop is clocked by the PLL. In
       bypass, shift or at power-up the PLL does not toggle, a flop that
       starts at 1 never clears, and the core never gets a clock.
     - high
     - Both enable flops clear asynchronously on ``rst_n`` to the reference
       side and stay off the scan chains. A static mux after the switch
       selects ``clk_ref`` for ``pll_bypass`` and ``scan_mode``.
     - Bench run ``bypass`` (PLL powered down from reset). Four-state reset
       check in bypass and shift.
   * - DR3
     - ``rst_n`` alone clears the FIFO read pointer while the write pointer
       stays put. The parser reads stale beats as a header, and a master that
       resumes mid-packet feeds samples to the parser as a header.
     - high
     - Either reset clears both pointers, ``s_axis_tready`` stays low until
       both sides are released, each FIFO word carries a start-of-packet bit,
       and the parser drops beats to the next start of packet and drops
       packets of unknown type or wrong length.
     - Bench runs ``reset_core``, ``reset_fabric`` and ``reset_min`` (reset
       at each cycle of a FIFO transfer), then a whole stream checked exactly.
   * - DR4
     - A PLL settings packet between planes 20 and 21 held until the volume
       ends blocks plane 21, which the volume needs first. The block
       deadlocks. A geometry packet does the same.
     - high
     - Geometry and PLL settings go to pending registers without holding the
       stream and apply at the next volume start. Kernel packets are legal
       only between volumes and are dropped with ``status_error`` otherwise.
     - Bench run ``config``.
   * - DR5
     - A registered fill launched on seeing the grant reached the macro one
       cycle after the empty slot, over the next voxel's read. A clock gated
       by the voxel valid bit dropped every idle-cycle write.
     - high
     - The write slot is defined at the macro pins. ``fill_grant`` leads the
       slot by one cycle and the fill word leaves a register aligned with
       the map engine output register. ``ce_in`` is (valid or write).
     - RTL assertion in ``plane_part``: no macro sees a write in a cycle with
       a valid read. Bench run ``workload`` (refill at 1 in 16 against the
       model).
   * - DR6
     - The map engine ends at M5 with vertical straps, and the top had only
       vertical M7 over it, so its supplies floated.
     - high
     - The top runs horizontal M6 straps over the map engine, joined to its
       M5 and to the top's M7.
     - Top layout: the flow's unconnected-supply check and the top's grid
       and drop checks (not run yet).
   * - DR7
     - Two partitions of 112 um and a 12 um channel left 29 um for a PLL that
       needs 30 um with its keep-out, and 400 x 265 um is not 3:2.
     - medium
     - Outline of about 405 x 270 um, exactly 3:2 on the row grid, with a
       north strip of at least 32 um and the PLL against the north edge.
     - Floorplan check on the placed top (not run yet).
   * - DR8
     - The credit loop of about 21 to 31 cycles against 32 credits would have
       given 32/33 voxels per cycle, which the 0.9375 bar would hide.
     - medium
     - 48 credits and 48 output FIFO entries, with the loop counted in the
       specification (Credits).
     - Bench run ``steady``: exactly one voxel per cycle.
   * - DR9
     - The row planner works ahead, so a geometry change emitted the first
       rows of the next volume with the old geometry.
     - medium
     - Geometry is bound to a volume in stream order and the planner starts a
       volume only when the previous one is completely issued (see R4).
     - Bench run ``config`` (two volumes of different geometry, row by row).
   * - DR10
     - Three range lanes still take two cycles for four beams, which gives
       half and not three quarters of the throughput.
     - medium
     - ``RANGE_LANES`` is 2 or 4.
     - The specification (Levels and sizes) and the first synthesis record in
       ``runs/``.
   * - DR11
     - With 60% of the period outside, a partition output had 331 ps for
       210 ps of insertion and 112 ps of clock-to-output, and two inside
       budgets left 152 ps for a top route of 250 to 340 um.
     - medium
     - Block ports are registered, and their budgets give the inside 20% of
       the period (178 ps) from the mean clock arrival at the block's own
       registers.
     - Block placement runs at SS on ``psum_*`` and ``win_*``. Flat timing
       with extracted parasitics (not run yet).
   * - R1
     - Clearing every loaded flag at a volume start hangs back-to-back
       volumes: planes 0 to 4 of the next volume, loaded ahead, are cleared
       and never sent again. Clearing at the next volume's first plane
       instead removes planes that the last cell still reads.
     - high
     - No global clear. Each slot stores the parity of its volume, which the
       issue compares, and is freed after its last use, the final planes of a
       volume included.
     - Bench runs ``config`` and ``workload`` (stream running ahead of the
       conversion).
   * - R2
     - One dropped or cut plane packet either shifts every later volume by a
       plane, if planes are numbered by arrival, or hangs the block, if the
       plane never becomes loaded.
     - high
     - Plane headers carry a plane index and a volume start bit. A plane that
       does not arrive whole is marked missing, reads as zero, and the
       volume finishes. The next volume start realigns.
     - Bench runs ``malformed`` and ``reset_fabric``.
   * - R3
     - The renderer could not tell which row it receives, since only row and
       volume ends were marked. One LSB of rounding near a cell boundary
       moves rows between cells, and the renderer stores them at wrong
       coordinates.
     - medium
     - ``vox_row_y`` and ``vox_row_z`` carry the row's indices with every
       voxel.
     - Every bench run compares both with the model.
   * - R4
     - Geometry sent between volumes could miss the volume it precedes when
       the planner had already started that volume with the old geometry,
       so the result depended on timing.
     - medium
     - Geometry is captured at the volume's first plane packet, counts that
       volume's planes, and the planner starts the volume only after that.
     - Bench runs ``config`` and ``backpressure``.
   * - R5
     - The top's drop analysis would leave out the hardened blocks' current
       if the blocks had no power at the top, so every level could pass while
       the total exceeds 2%.
     - medium
     - No change: sign-off takes each hardened block's power from the block's
       own run and adds it at its instance. The top's configuration gives no
       override for the blocks.
     - Top sign-off run, drop check (not run yet).
   * - R6
     - A reset asserted asynchronously reaches synchronous-reset flops of a
       running domain inside their setup window, so a Gray pointer can
       half-clear or ``s_axis_tready`` can go metastable.
     - medium
     - Each reset synchronizer ends in a plain flop, so both edges reach the
       synchronous logic on its own clock. The minimum reset length counts
       these cycles.
     - Bench run ``reset_min``. Crossing check at sign-off (not run yet).
   * - S1
     - ``s_axis_aresetn`` arrives while a status packet is in the parser's
       word register and the header and two beats of plane 0 behind it are
       in the input FIFO. The parser clears ``status_error``, the FIFO
       empties, and the plane's loss raises nothing, although the draft
       specification said a packet still in the FIFO is cut.
     - medium
     - No RTL change, since the change may add no register. The
       specification now says that a fabric reset cuts only the packet whose
       header the parser has taken, that packets still in the FIFO are lost
       without an error, and that the host sends again every packet that the
       reset may have cut or emptied and reads ``status_error`` before it
       sends a status packet.
     - Bench test ``status_lost`` (run 9 of the top bench): five of its
       twelve trials lose a plane whose header and up to two beats were
       taken at the port, with ``status_error`` clear.
   * - S2
     - Plane 0 of a volume waits for its slot in the ring when
       ``s_axis_aresetn`` cuts it. ``status_error`` rises only when the slot
       frees and the parser reaches the data, over 650 ns later with
       ``vox_ready`` low, not a few cycles after the reset.
     - low
     - The specification and the interface give that exception. The order
       against packets sent after the reset holds, so a status packet still
       comes after the error.
     - Bench test ``status_slot`` (run 9 of the top bench): the cut plane
       waits for its slot, its error rises about 586 ns after ``vox_ready``
       is released, and the status packet sent after the reset still
       clears it.
   * - DR12
     - A spare flop of any kind fails a check. A plain flop fails the
       placement check's "no flop left without scan". A scan flop placed
       before the stitch is put on a chain, and one added after it fails the
       scan flush's "scan flops on no chain". One left unclocked until the
       tree is built fails the placed design's unclocked check and
       sign-off's early ``constrained`` check.
     - high
     - Spare flops are plain ``DFFHQNx1``, inserted after the stitch and
       before the tree, with the clock pin connected at insertion. The
       placement and scan flush checks count ``spare_*`` flops apart and
       still fail on any other flop off a chain. The specification names
       them as the only flops off the chains besides the reset
       synchronizers and the clock switch's flops.
     - CI placement check and ``make checks`` scan flush on release 2.0,
       each printing the spare flop count; each seen to fail once on a
       flop off the chains that is not a spare (run record Spare checks).
   * - DR13
     - Connecting spare flops to their nearest leaf puts them on gated
       branches (a partition's ``stage_gate`` clocks, each output FIFO
       entry's gate) or on ``clk_ref`` and ``clk_fabric`` near the PLL
       control and the input FIFO. A sticky bit built on one in release 2.1
       would clock only on valid cycles or make an unlisted crossing, and
       rewiring its clock pin then changes two leaf nets, which a frozen
       clock tree fails.
     - high
     - Each spare flop's clock pin goes to the level's ungated core clock at
       insertion, before the tree (``clk`` ahead of the clock gates in the
       blocks, ``clk_core`` after the static mux at the top), and the tree
       builder balances it as an ungated sink.
     - Sign-off ``crossings`` and ``slack`` on every level, the clock slew
       check, and the spare reach check's trace of each spare flop's clock
       to its root (run record Release 2.0).
   * - DR14
     - The top's placement regions keep cells of no region out, so the
       nearest spare would stand about 45 um from the ``vox_ready`` logic,
       the top's tightest path, and a spare among region flops keeps a leaf
       buffer out of its region, which once gave 77 ps of clock slew.
     - medium
     - A group whose grid point falls in a placement region joins that
       region before legalization.
     - Spare reach check on the routed top, clock slew and forwarded clock
       skew checks (run record Release 2.0).
