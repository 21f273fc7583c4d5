Spare checks
============

Release 2.0 adds spare groups to every level (16 cells named
``spare_g<N>_<kind>``, two of them plain ``DFFHQNx1`` flops). The first
placements with spares broke the floorplan and scan check, because every
spare flop counted as a flop left without scan:

.. code-block:: text

   FAIL  no flop left without scan (44 found)
   plane_part: FAIL (1 failed)

The map engine failed the same way with 36. The scan flush had the opposite
fault. It counted scan flops only, so a plain flop left off the chains by
mistake passed unseen. We changed both checks to count ``spare_*`` flops apart
and to fail on any other flop that is not on a chain, and added a check of the
spare groups on each routed level (``make spare-reach-check``). Each was run on
the release 2.0 layouts that stood in ``build/`` while the layout scripts were
still being tuned, and on scratch copies with one fault put in by hand.

Floorplan and scan check
------------------------

On the first placement of ``plane_part`` with spares (22 groups) the check
now passes:

.. code-block:: text

   pass  2290 of 2290 scan flops on a chain
   pass  44 spare flops counted apart, none on a chain (0 found)
   pass  no flop left without scan besides the spares (0 found)
   plane_part: PASS (0 failed)

A copy with one plain ``DFFHQNx1`` added beside ``spare_g0_dff_0`` (named
``stray_flop``, clocked by ``clk``, its data input on the group's low tie)
fails on it and nothing else:

.. code-block:: text

   $ python3 scripts/check_floorplan.py plane_part $SCRATCH/plane_part_3_gplace_stray.def
   pass  44 spare flops counted apart, none on a chain (0 found)
   FAIL  no flop left without scan besides the spares (1 found, such as stray_flop)
   plane_part: FAIL (1 failed)

On the map engine's placement the flop checks pass with 36 spare flops, but
the utilization check fails at 57.6% against the planned 55.6% (2 points
allowed). The 18 groups add 34.6 um2, about 0.4 points of the core, so the
placement stood within about 0.4 points of the edge already. This is a
matter for the layout, not for these checks.

Scan flush
----------

``make scan-flush`` on the routed layouts of the table below passes at every
level, with the spares counted (the top's count includes its blocks'):

.. code-block:: text

   pass  28 spare flops counted apart, 0 on a chain
   scan flush plane_part PASS: 2 chains, 2290 scan flops
   pass  38 spare flops counted apart, 0 on a chain
   scan flush map_engine PASS: 2 chains, 7871 scan flops
   pass  416 spare flops counted apart, 0 on a chain
   pass  13 reset and clock switch flops off the chains by design
   scan flush scan_converter PASS: 14 chains, 21499 scan flops

The top's 13 ``DFFASRHQNx1`` reset synchronizer and clock switch flops stay
off the chains as the specification states, and the flush counts them apart
too. For the bad input, ``stray_flop`` was added to a copy of the earlier
routed partition's netlist (22 groups), and the three steps of the make rule (``prepare``, the
simulator run, ``judge``) were run on it:

.. code-block:: text

   trace  44 spare flops, 0 reset and clock switch flops, 1 other flops without scan
   pass  chain 0: 1145 flops, pattern out after 1145 cycles, inverted
   pass  chain 1: 1145 flops, pattern out after 1145 cycles, inverted
   FAIL  1 flops without scan besides the spares, for example stray_flop
   pass  44 spare flops counted apart, 0 on a chain
   scan flush plane_part FAIL: 2 chains, 2290 scan flops

The release 1.2 script passes the same netlist.

Note that the netlist written from a layout with spares names each tie net
after its tie cell (``spare_g0_tiehi`` is both). The simulator accepts it with
a warning for every group.

Spare reach
-----------

``scripts/spare_reach.py`` reads each level's ``final.def`` and the kit's LEF.
A logic cell is any standard cell except spares, taps, fill and decap, tie
cells and the cells that drive a clock net. For each one it takes the
distance from the cell's centre to the nearest point of the nearest group's
bounding box, and the largest of these is the reach. It also checks that every
group is complete, that every spare input is tied to its own group's tie cells,
and that no spare output drives a load. Each spare flop's clock pin is traced
back through buffers and inverters to the level's core clock, which is port
``clk`` in the blocks and the net driven by ``u_clock_mux.u_cell`` Y at the
top. A clock gate, another clock or any other driver on the way fails, and so
do a missing file, an unknown master and a line that the check cannot read.

``make spare-reach-check`` gave the figures below on copies of the latest
routed layouts, each level's folder given as ``LEVEL_DIR_<level>``. The top
had no ``final.def`` yet, so its routed ``6_eco.def`` stood in its place.

.. list-table::
   :header-rows: 1

   * - level
     - reach
     - set by
     - groups
     - spare cells
     - spare flops
     - share of cells
     - share of area
     - result
   * - ``plane_part``
     - 17.59 um
     - ``hold1867`` to ``g10``
     - 14
     - 224
     - 28
     - 1.73% of 12,978
     - 1.32% (26.94 of 2,041.5 um2)
     - pass
   * - ``map_engine``
     - 25.04 um
     - port buffer ``input2017`` to ``g13``
     - 19
     - 304
     - 38
     - 1.13% of 26,901
     - 0.72% (36.57 of 5,053.3 um2)
     - FAIL
   * - ``scan_converter``
     - 60.40 um
     - port buffer ``input_scan_in_12_3206`` to ``g15``
     - 133
     - 2,128
     - 266
     - 10.11% of 21,041
     - 7.50% (255.97 of 3,412.5 um2)
     - FAIL

.. code-block:: text

   FAIL  map_engine: spare reach 25.04 um, limit 25 um, set by input2017 (BUFx4_ASAP7_75t_SL) to group g13 (26021 logic cells)
   FAIL  scan_converter: spare reach 60.40 um, limit 25 um, set by input_scan_in_12_3206 (BUFx3_ASAP7_75t_SL) to group g15 (18141 logic cells)

Every cell over 25 um is a buffer. In the map engine they are the two port
buffers ``input2016`` and ``input2017``. At the top they are 201 cells: 154
rebuffers, 19 slew repair buffers, 21 port buffers and 7 hold buffers. The
insertion's grid does not count buffers as logic, and the check does.
Without buffers the farthest cells would stand at 18.06 um in the map engine
and 17.31 um at the top (``u_voxel_port.entry[9].value[12]``). Both misses
stay open for the layout. Every group at every level is complete, tied and
unused.

Each fault below was put into a copy of an earlier routed ``plane_part``
(22 groups, passing at 18.68 um) or ``map_engine`` (18 groups, passing at
20.30 um) and failed the check as shown:

.. list-table::
   :header-rows: 1

   * - fault put in
     - result
   * - ``spare_g14_*`` moved 60 um south in ``plane_part``
     - ``FAIL  plane_part: spare reach 26.74 um, limit 25 um, set by _13310_ (AO21x2_ASAP7_75t_R) to group g13``
   * - ``spare_g3_dff_1`` CLK moved to the leaf ``clknet_leaf_0__02931_``
     - ``FAIL  plane_part: spare_g3_dff_1 clock clknet_leaf_0__02931_ < _02931_, passes clock gate stage_gate[9].u_gate.u_cell``
   * - input B of ``spare_g5_xor2`` taken off its tie net
     - ``FAIL  plane_part: every spare input tied to its group's tie cells (1 not, such as spare_g5_xor2/B)``
   * - ``spare_g2_xor2`` renamed
     - ``FAIL  plane_part: 22 spare groups, 1 incomplete (g2 lacks xor2)``, and its tie now drives a cell of no group
   * - output Y of ``spare_g4_nand2_1`` put on net ``_00400_`` in ``map_engine``
     - ``FAIL  map_engine: no spare output drives a load (1 in use, such as spare_g4_nand2_1/Y drives _26952_/C1, ...)``
   * - the file cut off inside NETS
     - ``FAIL  plane_part: the NETS section has no END`` and ``10150 of 14984 nets read``
   * - one connection of a clock net left without its pin name
     - ``FAIL  plane_part: 1 nets not understood``
   * - no file
     - ``FAIL  plane_part: no routed layout at ...``

The command was ``python3 scripts/spare_reach.py LEVEL=$SCRATCH/COPY.def --lef
macros/imaging_pll.lef build/plane_part/plane_part.lef
build/map_engine/map_engine.lef`` in each case. A spare flop of the top moved
to another clock was tried on release 1.1's routed top with 67 groups added by
hand, which passed at 19.26 um. With ``spare_g20_dff_0`` moved to the leaf
``clknet_leaf_0_ref_clk`` it failed with ``on a net of ref_clk``.

Spare flop clocks
-----------------

Every spare flop of the three layouts in the table reaches its level's core
clock through the tree's buffers alone, with no inverter and no clock gate
(4 buffers in the partition, 6 in the map engine, 18 to 20 at the top).
The leaf nets and the flops on each, with the number of buffers from the
core clock:

.. code-block:: text

   clknet_leaf_6_clk (4 buffers): g0_dff_0 g0_dff_1 g1_dff_0 g1_dff_1 g2_dff_0
       g2_dff_1 g3_dff_0
   clknet_leaf_10_clk (4 buffers): g5_dff_0 g5_dff_1 g10_dff_0
   clknet_leaf_11_clk (4 buffers): g10_dff_1
   clknet_leaf_13_clk (4 buffers): g11_dff_0 g11_dff_1
   clknet_leaf_18_clk (4 buffers): g6_dff_0 g6_dff_1 g7_dff_0 g7_dff_1 g8_dff_1
   clknet_leaf_19_clk (4 buffers): g12_dff_0 g12_dff_1
   clknet_leaf_20_clk (4 buffers): g13_dff_0 g13_dff_1
   clknet_leaf_23_clk (4 buffers): g3_dff_1 g4_dff_0 g4_dff_1 g8_dff_0 g9_dff_0
       g9_dff_1

.. code-block:: text

   clknet_leaf_48_clk (6 buffers): g15_dff_0 g15_dff_1
   clknet_leaf_49_clk (6 buffers): g7_dff_0 g7_dff_1
   clknet_leaf_50_clk (6 buffers): g6_dff_0 g6_dff_1 g9_dff_0 g9_dff_1 g14_dff_0
       g14_dff_1 g18_dff_0 g18_dff_1
   clknet_leaf_51_clk (6 buffers): g12_dff_0 g12_dff_1 g13_dff_0 g13_dff_1
   clknet_leaf_55_clk (6 buffers): g8_dff_1
   clknet_leaf_56_clk (6 buffers): g8_dff_0
   clknet_leaf_57_clk (6 buffers): g11_dff_0 g11_dff_1
   clknet_leaf_60_clk (6 buffers): g10_dff_0 g10_dff_1
   clknet_leaf_61_clk (6 buffers): g1_dff_0 g1_dff_1 g2_dff_0 g2_dff_1 g16_dff_0
       g16_dff_1
   clknet_leaf_62_clk (6 buffers): g4_dff_0
   clknet_leaf_66_clk (6 buffers): g4_dff_1 g5_dff_0 g5_dff_1
   clknet_leaf_67_clk (6 buffers): g3_dff_0 g3_dff_1 g17_dff_0 g17_dff_1
   clknet_leaf_68_clk (6 buffers): g0_dff_0 g0_dff_1

.. code-block:: text

   clknet_leaf_26_net3168 (18 buffers): g3_dff_0 g3_dff_1 g8_dff_0 g8_dff_1
       g93_dff_0 g93_dff_1 g120_dff_0 g120_dff_1 g121_dff_0 g121_dff_1 g123_dff_0
       g123_dff_1
   clknet_leaf_27_net3168 (18 buffers): g95_dff_0 g96_dff_0 g97_dff_0 g98_dff_0
       g98_dff_1 g99_dff_0 g99_dff_1 g100_dff_0 g100_dff_1 g101_dff_0 g101_dff_1
       g103_dff_0 g103_dff_1 g118_dff_0 g119_dff_0 g119_dff_1
   clknet_leaf_28_net3168 (18 buffers): g1_dff_0 g4_dff_0 g4_dff_1 g92_dff_0
       g92_dff_1 g94_dff_0 g94_dff_1 g95_dff_1 g96_dff_1 g97_dff_1 g117_dff_0
       g117_dff_1 g118_dff_1
   clknet_leaf_29_net3168 (18 buffers): g20_dff_1 g69_dff_1 g70_dff_0 g85_dff_0
       g90_dff_0 g102_dff_0
   clknet_leaf_30_net3168 (18 buffers): g9_dff_0 g10_dff_0 g79_dff_0 g80_dff_0
       g81_dff_0 g91_dff_0 g116_dff_0
   clknet_leaf_31_net3168 (18 buffers): g20_dff_0 g21_dff_0 g67_dff_0 g67_dff_1
       g68_dff_0 g69_dff_0 g70_dff_1 g78_dff_0 g78_dff_1 g85_dff_1 g87_dff_0
       g108_dff_0 g109_dff_0 g124_dff_0 g125_dff_0
   clknet_leaf_32_net3168 (18 buffers): g9_dff_1 g10_dff_1 g79_dff_1 g80_dff_1
       g81_dff_1 g89_dff_0 g89_dff_1 g90_dff_1 g91_dff_1
   clknet_leaf_33_net3168 (18 buffers): g21_dff_1 g68_dff_1 g87_dff_1 g108_dff_1
       g109_dff_1 g124_dff_1 g125_dff_1
   clknet_leaf_34_net3168 (18 buffers): g102_dff_1 g116_dff_1
   clknet_leaf_39_net3168 (18 buffers): g49_dff_0 g49_dff_1 g56_dff_0 g56_dff_1
   clknet_leaf_40_net3168 (18 buffers): g54_dff_0 g54_dff_1 g60_dff_0 g60_dff_1
       g61_dff_0 g61_dff_1
   clknet_leaf_42_net3168 (18 buffers): g35_dff_0 g35_dff_1 g43_dff_0 g43_dff_1
   clknet_leaf_44_net3168 (18 buffers): g17_dff_0 g17_dff_1 g18_dff_0 g18_dff_1
   clknet_leaf_46_net3168 (18 buffers): g7_dff_0 g7_dff_1
   clknet_leaf_47_net3168 (18 buffers): g6_dff_0 g6_dff_1
   clknet_leaf_48_net3168 (18 buffers): g27_dff_1
   clknet_leaf_50_net3168 (18 buffers): g27_dff_0
   clknet_leaf_52_net3168 (18 buffers): g28_dff_0 g28_dff_1
   clknet_leaf_57_net3168 (18 buffers): g34_dff_0 g34_dff_1
   clknet_leaf_58_net3168 (18 buffers): g13_dff_0
   clknet_leaf_59_net3168 (18 buffers): g13_dff_1
   clknet_leaf_60_net3168 (18 buffers): g24_dff_1
   clknet_leaf_70_net3168 (18 buffers): g25_dff_0
   clknet_leaf_71_net3168 (18 buffers): g14_dff_0 g14_dff_1
   clknet_leaf_72_net3168 (18 buffers): g25_dff_1
   clknet_leaf_80_net3168 (18 buffers): g26_dff_0 g26_dff_1
   clknet_leaf_81_net3168 (18 buffers): g15_dff_0 g15_dff_1
   clknet_leaf_86_net3168 (19 buffers): g19_dff_0 g19_dff_1 g29_dff_0 g29_dff_1
       g36_dff_0 g36_dff_1 g131_dff_0 g131_dff_1
   clknet_leaf_87_net3168 (19 buffers): g71_dff_0 g71_dff_1 g86_dff_0 g122_dff_1
       g129_dff_0 g129_dff_1
   clknet_leaf_88_net3168 (19 buffers): g45_dff_1
   clknet_leaf_89_net3168 (19 buffers): g30_dff_0 g65_dff_0 g65_dff_1 g73_dff_0
       g84_dff_0 g84_dff_1 g86_dff_1 g107_dff_0 g107_dff_1 g112_dff_0 g112_dff_1
       g113_dff_0 g113_dff_1 g128_dff_0 g128_dff_1
   clknet_leaf_90_net3168 (19 buffers): g30_dff_1 g37_dff_0 g37_dff_1 g72_dff_0
       g72_dff_1 g73_dff_1 g130_dff_0 g130_dff_1 g132_dff_0 g132_dff_1
   clknet_leaf_91_net3168 (19 buffers): g105_dff_0
   clknet_leaf_92_net3168 (19 buffers): g31_dff_0 g32_dff_0 g77_dff_0 g77_dff_1
       g104_dff_0 g104_dff_1 g105_dff_1 g106_dff_0 g106_dff_1 g110_dff_0
       g110_dff_1 g111_dff_0 g111_dff_1
   clknet_leaf_93_net3168 (19 buffers): g31_dff_1 g32_dff_1
   clknet_leaf_94_net3168 (19 buffers): g38_dff_0
   clknet_leaf_95_net3168 (19 buffers): g38_dff_1 g39_dff_0 g39_dff_1
   clknet_leaf_97_net3168 (19 buffers): g88_dff_0 g88_dff_1
   clknet_leaf_99_net3168 (19 buffers): g0_dff_0 g0_dff_1 g2_dff_0 g2_dff_1
   clknet_leaf_100_net3168 (19 buffers): g1_dff_1
   clknet_leaf_101_net3168 (19 buffers): g5_dff_0 g5_dff_1 g66_dff_0 g66_dff_1
   clknet_leaf_103_net3168 (19 buffers): g83_dff_0
   clknet_leaf_105_net3168 (19 buffers): g64_dff_0 g64_dff_1 g82_dff_0 g82_dff_1
       g126_dff_0 g126_dff_1 g127_dff_0
   clknet_leaf_107_net3168 (19 buffers): g22_dff_0 g83_dff_1 g127_dff_1
   clknet_leaf_108_net3168 (19 buffers): g11_dff_0 g11_dff_1
   clknet_leaf_109_net3168 (19 buffers): g22_dff_1
   clknet_leaf_112_net3168 (19 buffers): g115_dff_0
   clknet_leaf_113_net3168 (19 buffers): g62_dff_0 g62_dff_1 g63_dff_0 g63_dff_1
       g114_dff_0 g114_dff_1 g115_dff_1
   clknet_leaf_116_net3168 (19 buffers): g23_dff_0 g33_dff_0 g33_dff_1
   clknet_leaf_117_net3168 (19 buffers): g12_dff_0 g12_dff_1
   clknet_leaf_118_net3168 (19 buffers): g23_dff_1
   clknet_leaf_126_net3168 (19 buffers): g24_dff_0
   clknet_leaf_127_net3168 (19 buffers): g41_dff_1 g48_dff_0 g48_dff_1 g55_dff_0
       g55_dff_1
   clknet_leaf_128_net3168 (19 buffers): g50_dff_0 g50_dff_1 g51_dff_0 g51_dff_1
       g57_dff_0 g57_dff_1
   clknet_leaf_129_net3168 (19 buffers): g52_dff_0 g52_dff_1 g58_dff_0 g58_dff_1
       g59_dff_0 g59_dff_1
   clknet_leaf_130_net3168 (19 buffers): g42_dff_0 g42_dff_1 g53_dff_0 g53_dff_1
   clknet_leaf_135_net3168 (19 buffers): g16_dff_0
   clknet_leaf_136_net3168 (19 buffers): g16_dff_1
   clknet_leaf_137_net3168 (20 buffers): g44_dff_0 g44_dff_1 g45_dff_0 g122_dff_0
   clknet_leaf_138_net3168 (20 buffers): g46_dff_0 g46_dff_1 g75_dff_0 g75_dff_1
       g76_dff_0
   clknet_leaf_139_net3168 (20 buffers): g40_dff_0 g40_dff_1 g41_dff_0 g47_dff_0
       g47_dff_1 g74_dff_0 g74_dff_1 g76_dff_1

What was not run
----------------

The top's ``final.def`` with fill had not been written, so the top was checked
on its routed ``6_eco.def``. The floorplan check does not cover the top, and
``make checks`` as a whole was not run.

What followed
-------------

The check and the insertion now agree that buffers and delay cells are not
logic cells, since a fix never needs a spare beside a cell that only carries
a signal, and the specification says so (Spare cells). The insertion also
adds a group for any logic cell more than 16 um from every group at
placement, where it had 20 um, because at 20 um a repair inverter at the top
(``remap4949``) ended 26.22 um from its group on the routed layout. The tie
nets are now named ``spare_g<N>_high`` and ``spare_g<N>_low``, apart from
their cells. The figures on release 2.0's layouts are in the run record
Release 2.0.
