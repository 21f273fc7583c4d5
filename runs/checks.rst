checks
======

These are the project's own checks beside sign-off, run with ``make checks``
on the layouts that stood in ``build/``. The first table is the run on the
routed top of commit b69c2c9 (the layout of the third whole sign-off run in
``top_signoff``) and the routed blocks. The sections
below describe each check, the earlier runs on the top before it was routed,
and the faulty inputs on which each check was seen to fail.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
     - figure
   * - four-state reset (``reset-check``)
     - top RTL, four cases
     - pass
     - no control output unknown after the pulse in any case
   * - four-state reset on the netlist (``reset-check-netlist``)
     - routed top netlist with both blocks, three cases
     - pass
     - the same edge counts as the RTL
   * - SLVT share (``slvt-check``)
     - ``final.def`` of every level
     - pass
     - 9.2%, 15.2% and 6.7% against 35%
   * - scan flush (``scan-flush``)
     - the routed layouts, written out as netlists
     - pass
     - 2, 2 and 14 chains, 21,499 scan flops at the top, every chain at its
       traced length
   * - forwarded clock skew (``clock-skew-check``)
     - the routed top, extracted parasitics
     - pass
     - 11.5 ps at SS and 8.1 ps at FF against 30 ps
   * - channel widths (``channel-check``)
     - ``final.def`` of the top
     - pass
     - 11.988 um vertical, 10.530 um horizontal
   * - flat timing (``flat-timing``)
     - all three netlists and their SPEF, three modes, SS and FF
     - pass
     - register paths at SS func +6.3 ps setup, +20.6 ps hold; see below

The earlier run, on the routed blocks and the top after its clock tree:

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
     - figure
   * - four-state reset (``reset-check``)
     - top RTL, four cases
     - FAIL
     - ``vox_row_end`` and ``vox_vol_end`` unknown in every case
   * - four-state reset on the netlist (``reset-check-netlist``)
     - top netlist with both blocks, three cases
     - FAIL
     - the same two outputs, nothing else
   * - SLVT share (``slvt-check``)
     - ``final.def`` of both blocks, ``4_cts.def`` of the top
     - pass
     - 9.2%, 15.2% and 14.7% against 35%
   * - scan flush (``scan-flush``)
     - the same layouts, written out as netlists
     - pass
     - 2, 2 and 14 chains, every one at its traced length
   * - forwarded clock skew (``clock-skew-check``)
     - the routed top
     - FAIL
     - the top is not routed yet
   * - channel widths (``channel-check``)
     - ``4_cts.def`` of the top
     - pass
     - 11.988 um vertical, 10.530 um horizontal

Reset check
-----------

The testbench in ``tests/checks/`` starts the top RTL with every register
unknown, pulses ``rst_n`` and ``s_axis_aresetn`` together for 64 ns and
watches the control outputs from the end of the pulse for 4 us. The PLL model
stops its output while ``pd`` is high, so the bench holds ``pd`` high to stop
the PLL without changing the model. The cases are ``func`` with the PLL
stopped, ``func_running`` with the PLL left free, ``bypass`` and ``shift``,
each with the PLL stopped except the second. In shift the outputs are checked
only up to the release of the reset, because every register then loads scan
data, which the RTL does not model. The core clock is counted at ``vox_clk``.

Every case fails on the same two outputs:

.. code-block:: text

   FAIL at 104.100 ns: vox_row_end is x at the end of the reset pulse
   FAIL at 104.100 ns: vox_vol_end is x at the end of the reset pulse
   FAIL at 4104.100 ns: outputs still unknown at the end of the run (mask 0001100)
   RESET CHECK case=func mode=func pll=stopped core_edges=500 pll_locked=0 tready=1 vox_valid=0 status_error=0

The voxel port register loads its markers from the head of the output FIFO
during reset, and the FIFO's register file has no reset, so the markers stay
unknown until the first voxel. A copy of ``voxel_port.sv`` under ``build/``
that clears the two marker bits while ``rst_n`` is low passed all four cases:

.. list-table::
   :header-rows: 1

   * - case
     - core clock edges in 4 us
     - ``pll_locked``
     - result
   * - ``func``
     - 500
     - 0
     - pass
   * - ``func_running``
     - 4,045
     - 1
     - pass
   * - ``bypass``
     - 500
     - 0
     - pass
   * - ``shift``
     - 400
     - 0
     - pass

On top of that copy, a copy of ``clock_switch.sv`` without the asynchronous
clear of the PLL side failed both functional cases, as the stopped PLL then
never clears the PLL side's enable:

.. code-block:: text

   FAIL at 108.000 ns: vox_clk is unknown
   FAIL at 4104.100 ns: vox_clk rose 0 times in 4000 ns after reset

Bypass and shift passed with it, because the static mux gives the core the
reference clock there. A copy of ``reset_sync.sv`` without its asynchronous
clear passed every case. Every clock runs during the pulse, so a synchronous
clear acts too, and this check cannot tell the two apart.

The same bench also runs on the top's latest netlist with both blocks'
netlists and the kit's cell models, in ``func``, ``func_running`` and
``bypass``. It shows the same two outputs unknown and nothing else, with the
same clock edge counts as the RTL. Shift is left out there, since the scan
flops take ``scan_in`` and not the reset, so their outputs stay unknown until
the chains are full.

SLVT share
----------

The share is counted over the standard cells of each level's latest layout,
with taps, fill and decap cells left out. A copy of the partition's netlist
with most LVT and RVT buffers, inverters, adders and OR gates changed to SLVT
gave 66.2% and failed. A missing file and a DEF cut short inside its
component list also failed.

Scan flush
----------

Each level's latest stitched DEF is written out as a netlist. The script
traces every chain from ``scan_in`` to ``scan_out`` through buffers,
inverters and the blocks' ports, and counts flops and inversions. The
simulator then shifts random bits through all chains at once with the kit's
cell models, ``scan_mode`` and ``scan_en`` high, from an unknown start. A
chain passes when its output equals its input exactly the traced number of
cycles later, inverted where the traced inversions are odd in number. At the top the blocks'
netlists stand in for the blocks, so chains 4 to 13 are flushed through them.

.. list-table::
   :header-rows: 1

   * - level
     - chains (flops)
     - polarity at the output
   * - ``plane_part``
     - 1,145 and 1,145
     - inverted, inverted
   * - ``map_engine``
     - 3,969 and 3,968
     - inverted, not inverted
   * - ``scan_converter``
     - 1,628, 1,627, 39 and 1,155 of its own, then the blocks' chains
     - as traced
   * - all
     - 21,546 scan flops, none off a chain
     -

Zero-delay clock buffers let a flop see its neighbour's new value on the same
edge, so the run-time copy of the cell models gives flop outputs 10 ps. The
fabric clock rises a quarter period after the reference clock, so that a link
from a reference-side flop into a fabric-side one would shift twice.

A copy of the partition's netlist with one scan input moved to a floating net
failed in both parts:

.. code-block:: text

   FAIL  chain 1: chain 1: broken after 444 flops, net _01640_ in plane_part reaches no scan input or scan output; no pattern comes out
   FAIL  701 scan flops on no chain, for example sample_words[0]$_DFF_P_, ...

A copy with the clock pin of one chain flop moved to a floating net traced
clean and failed in the simulation (``chain 0: ... no pattern comes out``).
A copy of the top with one flop of the fabric chain moved to a leaf of the
reference clock failed as well:

.. code-block:: text

   FAIL  chain 3: 1155 flops, inverted in the netlist; pattern out after 1154 cycles, inverted

The top's DEF has a net named ``vox_clk`` (the core clock mux output), while
the port ``vox_clk`` sits on ``vox_clk_forwarded``. DEF keeps the two names
apart, but in a Verilog netlist they short the mux to the forwarded clock
buffer, and the first flush of the top failed on every core chain for that
reason. The netlist script now renames such a net and prints a warning, and
the clock step renames the mux output's net to ``clk_core_root``, so that the
port's own net is ``vox_clk`` in the netlist and the SPEF.

Forwarded clock skew
--------------------

One session per corner reads the top with the blocks' timing views, the
func constraints and the extracted parasitics, follows every voxel output back
to its flop and compares the rising-edge arrival at ``vox_clk`` with that at
the flop's clock pin, late against late and early against early. The top has
no routed layout yet, so the check fails. On the placed top after its clock
tree with placement estimates (``SKEW_ESTIMATE=1``), which is not a sign-off
figure, it gave:

.. list-table::
   :header-rows: 1

   * - corner
     - ``vox_clk`` late arrival
     - worst flop late arrival
     - worst skew
   * - SS
     - 465.9 ps
     - 426.0 ps
     - 39.8 ps, FAIL
   * - FF
     - 292.6 ps
     - 272.2 ps
     - 20.4 ps

The difference is the delay of the port buffer that follows the flops' leaf
net. The clock step now drives ``vox_clk`` from a twin of that leaf's buffer,
fed from the same net, and on the routed top with extracted parasitics the
check gives 11.5 ps at SS and 8.1 ps at FF.

The check then measured only the flops that launch the voxel outputs. It
now also follows ``vox_ready`` forward through combinational cells, and
through any clock gate to the registers that the gate clocks, to the first
clocked cell on each path, and compares ``vox_clk`` with every flop so
found as well. On the release 2.0 layout (commit 2def0c9, rebuilt with its
own flow) it finds 55 voxel port flops, the 27 launching flops among them,
and fails, which is its failure on a bad input:

.. code-block:: text

   voxel port flops: 27 launching outputs, 55 reached from vox_ready through 191 cells, 55 in all
   forwarded clock skew slow FAIL: 41.1 ps at u_voxel_port.skid\[2\]$_DFFE_PP_ over 55 flops (limit 30 ps)
   forwarded clock skew fast PASS: 28.0 ps at u_voxel_port.skid\[2\]$_DFFE_PP_ over 55 flops (limit 30 ps)

The launching flops alone stood within 7.9 ps there. The figures after the
clock tree's change are in the run record Release 2.0.

Channel widths
--------------

The four partitions' outlines come from the top's DEF and the partition's
LEF. Every pair that faces across a channel is measured. A copy of the DEF
with ``u_plane1`` moved 4 um east failed on its vertical channel (15.988 um).

Flat timing
-----------

One session per corner and mode links the top's routed netlist with the
blocks' netlists as hierarchy, reads each block's SPEF under every instance
of it and the top's own, and times the top's constraints with propagated
clocks. The verdict rests on register paths, which include every path across
a block's boundary. Port paths are reported apart, because the port budgets
count from the mean clock arrival at the registers, and in the flat run that
mean includes the blocks' registers. The top's sign-off judges the ports.

.. list-table::
   :header-rows: 1

   * - case
     - register setup (ps)
     - register hold (ps)
     - with ports, setup (ps)
   * - SS func
     - 6.3
     - 20.6
     - 6.3
   * - SS bypass
     - 367.8
     - 20.6
     - 311.8
   * - SS shift
     - 396.6
     - 20.6
     - 396.6
   * - FF func
     - 364.1
     - 7.5
     - 125.0
   * - FF bypass
     - 655.8
     - 7.5
     - 394.3
   * - FF shift
     - 655.8
     - 7.5
     - 655.8

On the earlier layout of ``top_closing`` run 17 the port paths read
-19.5 ps at SS func (``vox_data[0]``), with the voxel port's buffers in the
channel, and the register paths +12.6 ps.

The worst boundary setup at SS func is ``credit_return`` into the map engine
at 210.7 ps; the window bus keeps 190.1 ps, the fill bus 268.9 ps and the
partial sums 341.9 ps. Hold inside the blocks reads as it does in their own runs. A
session takes about 12 s. The check failed on nine faulty inputs (a missing
or cut SPEF, an unknown cell, a renamed block port, a removed clock net and
others), and on the routed top with the partition's SPEF scaled to twenty
times its capacitance (register setup -3,827 ps).

Not checked
-----------

The reset check on the netlist failed only on the two marker outputs that
also fail on the RTL, and was not tried on a fault of its own. The scan flush
does not see a link from a fabric-side flop into a reference-side one, nor a
chain that mixes the core and reference clocks, since the core runs on the
reference clock in shift. The flat timing does not judge the port paths.

Utilization, clock slew and hand-off read-back
----------------------------------------------

Three checks joined ``make checks`` and ``make handoff``. Each was seen to
fail on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - utilization
     - the map engine's layout read as the partition's (59.71% against 54%),
       and a missing database
     - FAIL
   * - clock slew
     - the top's third-run layout (88.3 ps at TT), a missing SPEF, the
       map engine's SPEF on the partition, an unknown corner, a mode that
       the block lacks
     - FAIL
   * - hand-off read-back
     - copies of the hand-off folder with one file cut in half: GDS, LEF,
       Liberty, SPEF, netlist, SDC, bump list, and one bump moved 3 um
     - FAIL on each

On the layouts of commit b301e1f (top run 4 and the blocks on their frozen
outlines) the utilization check reads 55.14% for the partition and 64.20%
for the map engine, both failing their 54% and 60%. The clock slew check
reads 94.6 ps at TT at the inputs of the leaf buffers below the combine's
clock gate ``stage_gate[12]``, 59 of 5,354 top clock pins over 50 ps; the
register pins read 50.5 ps at most. The clock slew check was run on the top
at TT in func only for that layout; the full 21 sessions ran on the third
run's layouts. Flat timing on run 4's layout passes in every mode at SS and
FF: register paths +7.2 ps setup and +20.6 ps hold at SS func, +7.5 ps hold
at FF. Port paths, which are reported only, read -3.0 ps at SS func.

View corners
------------

A level's timing view carries the slow corner's clock-to-output at every
corner when it is written with several corners loaded, and the level above
then reads hold too well. The views are written one corner a session, and
``view-corner-check`` (``scripts/check_view_corners.py``) now reads every
clock-to-output arc of each level's three views and fails unless the arc is
faster at TT than at SS and faster at FF than at TT. On the views of the
release 1.1 closing run (commit 8911c61, its build read as it stood):

.. code-block:: text

   view corners plane_part: 42 clock arcs, 0 not faster at TT than SS and at FF than TT, FF at most 0.62 of SS: PASS
   view corners map_engine: 264 clock arcs, 0 not faster at TT than SS and at FF than TT, FF at most 0.63 of SS: PASS
   view corners scan_converter: 8 clock arcs, 0 not faster at TT than SS and at FF than TT, FF at most 0.61 of SS: PASS

With the partition's SS view given in place of its FF view, the check
failed on all 42 arcs (``psum_data[0]`` from ``clk``: 195.46 ps at SS and
at FF). A missing or unbalanced file also fails it.
