floorplan_check
===============

The floorplan and scan check was run on a copy of the partition's global
placement with two faults put in by hand: the west outer bank
``sample_bank[0]`` turned from ``FN`` to ``N``, so that its pins face the die
edge, and ``psum_data[3]`` moved to x = 20 um on the west half of the north
edge. It failed on both, and nothing else:

.. code-block:: text

   FAIL  sample_bank\[0\].u_sram.u_ram (N) has its pins facing the middle (east)
   FAIL  partial sum pins on the east half (1 off)
   plane_part: FAIL (2 failed)

The same check passes on the unchanged placement, with 54.6% utilization,
every macro facing the datapath, no cell in a keep-out or channel, all 189
signal pins on the north edge and two scan chains of 1,145 flops. Before the
chain walk followed repair buffers, it also failed on the clean placement,
because timing-driven placement had buffered some scan links. It now follows
buffers and inverters between a flop's output and the next scan input.

The placed checks that CI runs beside it were seen to fail in the same way,
each on one fault put into a copy of the inputs, and to pass without it:

.. code-block:: text

   Error: plane_part.sdc, 52 get_ports no_such_port matches nothing
   Warning: There are 21 unconstrained endpoints.
   Error: check_placed.tcl, 37 check_setup found unconstrained or unclocked parts
   Error: check_placed.tcl, 51 4 supply pins are on no net, such as scan_out_buffer_0/VDD ...

The first came from a false path on a port that does not exist, the second
from constraints without output delays, and the third from the stitch before
it joined its buffers to the supplies, which was a real fault of the flow.
A macro placed over another or off the rows was not tried, because the
floorplan script cannot produce one; the legality check and the macro rows
of the floorplan check cover it.
