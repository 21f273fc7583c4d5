plane_part_channels
===================

The first placement of the partition floorplan, on a stand-in netlist with
the ten macros, stopped at the legality check after timing repair:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1280).
   [WARNING DPL-9532] 1280 of them are fixed and lie under a placement blockage,
   first PHY_EDGE_ROW_2_2_2_Left_0.

The two 10 um channels between the outer and inner macro columns were closed
with placement blockages, but the rows under them were kept, so the tap step
put end caps there. A row piece in a channel is under 8 um long after the
keep-outs and would get no tap of its own anyway.

We now cut the rows with a least row width of 14 um instead of blocking the
channels, so that the channels and the gaps between stacked macros have no
rows at all. The channels carry only the outer columns' pin escapes.

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - row pieces after cutting
     - 1,225
     - 585
   * - end caps
     - 2,450
     - 1,170
   * - fixed cells under a blockage
     - 1,280
     - 0

Timing was not judged in this run, since the netlist was a stand-in.
