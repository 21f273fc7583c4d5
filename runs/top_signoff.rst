top_signoff
===========

The routed top was judged by three whole sign-off runs, with both blocks'
views and GDS from their own passing runs. The third run's report is in
``runs/excerpts/scan_converter_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - failed checks
   * - 1
     - ``top_output_fifo`` run 10 (commit c5bdd7a)
     - FAIL
     - ir 3.09% (the table), slack (hold in bypass and shift -71 ps, shift
       output -390 ps), clocks (86 ps at TT), electrical (static inputs at
       0.49 ns, four ports without a buffer), exceptions, levels, goals
   * - 2
     - ``top_closing`` run 17 with the port's buffers in its region
       (commit 59a1bc8)
     - FAIL
     - ir 5.74% on VDD and 10.45% on VSS, electrical (scan enable pins at
       337 ps)
   * - 3
     - 2 um M8 and M9 mesh, scan enable buffers in their regions (commit
       b69c2c9)
     - FAIL
     - ir 3.30% on VDD and 4.46% on VSS, clocks (77.2 ps at TT); setup
       +13.6 ps and hold +7.2 ps, DRC, LVS and all other checks pass

Run 1's exceptions failure came from the constraints being edited while it
ran, and its levels failure from the blocks' GDS, which had been written
again with a date in the header after their own runs. The GDS is now written
without a date and both blocks were judged again (SIGNOFF PASS, unchanged
figures). In run 2 sign-off added each block's own power at its pins for the
first time, about 95 mA for each partition. The drop then lay along the 1.6 um
M9 and M8 straps, whose current reached 10 to 13 mA. With 2 um straps at 12 um
on M8 and 13.3 um on M9, and the feed array 10 um further east, run 3 read
3.30% on VDD and 4.46% on VSS at the partitions:

.. code-block:: text

   FAIL  ir           2 of 4 items passed, 906 s
           fail drop/VDD: 3.2993 % (at most 1.4), 23.1 mV at u_plane0 (155.358, 57.6)
           fail drop/VSS: 4.4641 % (at most 1.4), 31.2 mV at u_plane1 (306.126, 56.96)

An IR check of the same layout in a separate checkout, which held no
sign-off reports of the blocks and so added no block power, read:

.. code-block:: text

   FAIL  ir           2 of 4 items passed, 540 s
           fail drop/VDD: 1.7847 % (at most 1.4), 12.5 mV at u_combine.u_elevation_kernel.u_ram (395.54, 101.52)
           fail drop/VSS: 1.7303 % (at most 1.4), 12.1 mV at u_combine.u_elevation_kernel.u_ram (395.54, 101.136)

Without the blocks' power the worst drop is at the elevation table, which
draws its 1.5 mW from M4 pins through the M5 straps over it. Own M6 straps
over the table, with their V6 cuts, broke the cut spacing against the core's
(16 faults), and wide M5 straps alone did not bring it under 1.4%. With the
blocks' power the partitions' 95 mA each dominate. Both stay open; the mesh
needs more metal on M7 to M9 over the partitions or more feed points than
the plan's array of about 40 um.

Run 2's electrical failure was the scan enable tree. Its buffers belong to
no placement region, the placer keeps them out of the regions, and the
branches into the combine came in from outside. The buffers whose loads are
all scan enable pins of one region, or such buffers, now join that region
(42 of them), and the slew check passes.

The clock slew, which run 2 passed with the DC clock gates swapped
back to ICGx4, failed again in run 3 at 77.2 ps on 30 pins at the combine's
registers. The tree builder's clusters change with every change of the
placement, and this one was not run again. It stays open.

Run 4 (commit b301e1f) put the leaf clock buffers into their sinks'
placement regions: the combine leaf that stood 63 um from its 30 registers
now sits beside them, and the clock slew at register pins is 50.0 ps at TT,
none over 60 ps. The same run changed the power grid, which the record
Top power grid and block outlines describes with its verdict: SIGNOFF FAIL
on drc (6 V6 markers at the table), levels (the blocks' rebuilt GDS had no
run of their own yet) and the stale clocks pending row, with ir open at
1.54% and 1.84% without the partitions' power.
