plane_part_route
================

The partition taken from its RTL to GDS, with the tree, routing, the two
corner views and the abstract. Detailed routing ended with no violation and
global routing with no overflow (tightest gcell at 88%). Sign-off's timing of
this layout's first version passed setup and hold in both modes at SS and FF,
and its clock check passed, but the electrical check failed on the ports:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between: fill_en, rst_n, win_valid
   figures: period_ns=0.889 setup_slack_ns=0.010064 hold_slack_ns=0.003771

The flow now buffers every switching port before repair. A static drop
estimate of that layout, with every net at an activity of 0.2 and the M6
straps as sources, then gave 1.19% on VDD at SS, against the partition's
share of 0.6%. The worst rows lay at the datapath's edges beside the gaps
between stacked macros, 3 um from the nearest M5 strap. The scan output
buffers also drew no current, because the stitch had not joined their supply
pins to the nets. The M5 straps now stand at 2.688 um instead of 5.376 um,
the stitch runs a global connect, and the placed check fails on any supply
pin without a net, as it did on the earlier global placement:

.. code-block:: text

   Error: check_placed.tcl, 51 4 supply pins are on no net, such as scan_out_buffer_0/VDD ...

.. list-table::
   :header-rows: 1

   * - 
     - first routed
     - port buffers, M5 at 2.688 um
   * - routed WNS at SS
     - 10.0 ps
     - 11.5 ps
   * - hold, SS and FF
     - 5.6 ps
     - 7.5 ps
   * - sign-off setup and hold
     - 10.1, 3.8 ps
     - 17.3, 5.6 ps
   * - sign-off electrical
     - fails on 3 ports
     - passes
   * - static drop estimate, VDD and VSS
     - 1.19%, 0.99%
     - 0.45%, 0.38%
   * - M5 usage by signals
     - 6.6%
     - 6.6%

Sign-off's slack, clock and electrical checks all pass on the second layout,
and so do equivalence with the synthesized netlist and with the RTL,
structure, placement, macros, grid, routing, parasitics, corners, DRC and LVS.
The RTL check proved all but 572 of 7,637 compare points, which rest on 20,000
random cycles, and DRC ran on 36 of 168 windows, with 17,389 markers in the 11
rules that stock blocks break too. Power and drop need the bench and were not
run, nor were crossings. The drop figures are the layout tool's estimate with
a flat activity and the SRAMs' Liberty power, not sign-off's, which runs the
bench's workload. The GDS keeps the SRAMs as their LEF abstracts, since the
kit has no layout for them.
