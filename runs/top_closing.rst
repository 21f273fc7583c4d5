top_closing
===========

The first whole sign-off run of the routed top (run 10 of
``top_output_fifo``) failed slack, electrical, clocks, IR drop and the
exceptions check. These runs took the top from synthesis to its routed ECO
stage with one change each, on the blocks' routed views. Setup is at SS and
hold at SS and FF, on extracted wires after the ECO.

.. code-block:: text

   fail hold/bypass/SS: -0.071219 ns, u_stream.u_packet_parser.pll_request to u_pll_control.u_request_sync.first_stage; 18 of 9811 endpoints miss
   fail output_setup/shift/SS: -0.3901 ns, rst_n to s_axis_tready
   fail slew/func/SS: 32 pins over; worst u_fabric_clear.u_bypass/B2 0.493 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: s_axis_tready, s_axis_tvalid, scan_out[4], vox_ready
   fail slew/func/TT: 86.064 ps (at most 60), u_combine.product[3][5]$_DFF_P_/CLK; 35 of 4481 pins over
   fail drop/VDD: 3.0886 % (at most 1.4), 21.6 mV at u_combine.u_elevation_kernel.u_ram

Causes and fixes:

- In bypass and shift the reference clock runs the core tree, and the
  parser's PLL settings reach the PLL control as ordinary paths, which func
  times only as a crossing. The reference tree reached the PLL control about
  170 ps after the core registers. Two new stages repair hold in bypass and
  then in shift on global routes (306 and 34 buffers in run 11).
- In shift, the reset bound of 4 ns also covered the path through the reset
  bypass to ``s_axis_tready``, whose output budget is 4 ns. That path now
  gets the shift period less the budget.
- Repair passes by nets under case analysis, so ``scan_en``, ``scan_mode``
  and ``pll_bypass`` had no buffer trees. Placement repair now runs with
  their case analysis released, after ``buffer_ports``, which the top had
  lacked.
- The elevation table's supply ran through thin M5 straps at 5.4 um. Its
  macro grid adds M5 straps between the core's and M6 straps at a quarter of
  the core's pitch.
- ``vox_clk`` left through a buffer behind the port flops' leaf, 23 to 38 ps
  after the flops at SS. It now leaves through a twin of that leaf's buffer,
  fed from the same net.

The clock slew took most of the runs:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - hold (ps)
     - worst clock slew at TT (ps)
   * - 11
     - the fixes above
     - 0.4 before the ECO
     - 8.1
     - not measured
   * - 12
     - tree aims at 60 ps sink slew at SS
     - -4.2
     - 6.0
     - not measured; the tree builder's own report gave 198.6 ps at SS
   * - 13
     - no sink slew aim
     - 5.5
     - 6.1
     - 62.9, nine FIFO clock gates on one leaf
   * - 14
     - clock wires over 60 um buffered after the tree
     - -45.1
     - 6.7
     - 62.7
   * - 15
     - DC clock gates barred in every stage
     - -51.6
     - 6.8
     - 134.0, at the combine's stage gates
   * - 16
     - leaves over 62 ps at SS split in two
     - -3.0
     - 6.3
     - 76.1, at a new twin leaf
   * - 17
     - DC clock gates back to ICGx4 once the tree is built
     - 2.2
     - 7.6
     - 51.3

The nine FIFO gates of run 13 were ICGx8DC, whose CLK pin is 6.4 fF against
2.4 fF for ICGx4 and below. Repair sizes the gates up before the tree,
when each still drives its 26 registers directly. Once the tree is built
below each gate, ICGx4 drives that branch as well, so run 17 swaps the DC
gates back (58 of them) before the repair on the propagated clock. Barring
the DC gates from the start (run 15) changed the clustering of the whole
tree and did worse.

Not measured in these runs: the clock slew of runs 11, 12 and 14 at TT, and
sign-off itself, which ran only on run 10 and on run 17 (``top_signoff``).
