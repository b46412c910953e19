Integration
===========

``bmr`` is the bulk-motion registration block of the OCT angiography
processor. It takes the current A-line from the FFT engine and the reference
A-line from the frame-store controller, measures and removes the axial shift
and bulk phase between them, and sends the corrected pair to the angiography
stage. It is a flat hard block in IHP SG13G2 with 16 SRAM macros, clocked at
160 MHz at the slow corner (1.08 V, 125 C). Its outline is an L, and the FFT
engine is placed in the notch of the L, next to the current stream pins.

This manual gives what the chip needs to place, connect, time and finish the
block. The delivered layout is release 2.2, layout r9. It is placed and
routed anew from the RTL with the floorplan, pins, supply taps, TopMetal1
and TopMetal2 straps, spare clusters and decaps of release 2.0. Its full
sign-off is run f14, which ended in SIGNOFF PASS. The own checks of layout
r9 are run o7, and its views were written and read in run h6.

Behaviour at the ports is defined in the interface description and the
specification. Figures that were not measured again on layout r9 are
labelled with the layout and the run that made them.

Releases
--------

Release 2.2 supersedes release 2.1. Release 2.1 superseded release 2.0
and was made on its masks below Metal1, and release 2.0 superseded release
1.1. Releases 1.1 and 2.1 were ECOs on the routed database of the release
before them, while releases 2.0 and 2.2 are new layouts. Release 2.0 added
the spare cells and the decap cells. Releases 1.1 to 2.2 carry the
checkerboard pass of the memory BIST, which finds a bridge or a coupling
fault between neighbouring bits of an SRAM word. For the chip the releases
differ only as the table and the paragraphs after it give. The ports, port
budgets, clocks, modes and TAP instructions are the same in every release.
Releases 1.0 and 1.1 can still be built from commit 5851abb (the Scripts
document, section ECO on the routed database), and releases 2.0 and 2.1
are built and signed by ``make release-2.0`` and ``make release-2.1``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
     - Release 2.0
     - Release 2.1
     - Release 2.2
   * - layout
     - layout r7
     - ECO on layout r7 (layout e1)
     - layout r8, placed and routed anew
     - metal-only ECO on layout r8 (layout e2)
     - layout r9, placed and routed anew with the floorplan of release 2.0
   * - outline, pins, supply taps, TopMetal1 and TopMetal2 straps
     - those of layout r7
     - those of release 1.0 (frozen check of run e1)
     - those of release 1.0 (pin check on the final DEF of layout r8: 351
       pins with 480 shapes, 131 straps)
     - those of release 2.0 (pin check and frozen check of runs f11 and
       f13; the GDS is equal to release 2.0's on every layer but Metal1 to
       Metal5 and Via1 to Via4)
     - those of release 2.0 (pin check on the final DEF of layout r9: 351
       pins with 480 shapes, 131 straps, run o7)
   * - views
     - ``build/handoff/`` (``make handoff``), Liberty of mode func
     - ``build/handoff_eco1/``, Liberty of modes func and shift
     - ``build/handoff/`` (``make handoff``), Liberty of modes func and
       shift, and the spare list ``bmr_spares.csv``
     - the views of release 2.0, written again from layout e2, and the
       spare list with a column ``used``
     - the views of release 2.0, written from layout r9 (run h6), and the
       spare list without a column ``used``
   * - scan chains
     - 8,656 flops, 574 or 575 a clk chain, 37 on reg_clk
     - 8,676 flops, 574 to 579 a clk chain, 37 on reg_clk
     - 8,802 flops with the 126 spare flops, 577 to 590 a clk chain, 37 on
       reg_clk (Test)
     - those of release 2.0, and chain 2, position 32 captures the
       output-held flag (Test)
     - 8,803 flops with the 126 spare flops, 580 to 592 a clk chain, 37 on
       reg_clk, and chain 2, position 469 captures the output-held flag
       (Test)
   * - BIST run
     - 5,123 clk cycles
     - 10,244 clk cycles
     - 10,244 clk cycles (64.0 us at 160 MHz)
     - as release 2.0
     - as release 2.0
   * - VERSION register
     - 0x424D0100
     - 0x424D0101
     - 0x424D0200
     - 0x424D0201
     - 0x424D0202
   * - identification register
     - 0x1B3E1001
     - 0x2B3E1001
     - 0x3B3E1001
     - 0x4B3E1001
     - 0x5B3E1001
   * - ERROR bit 2 (output held)
     - none
     - none
     - none
     - set in each clk cycle with out_tvalid high and out_tready low
     - as release 2.1
   * - spare cells
     - none
     - none
     - 63 clusters, 1,260 cells (Spare cells)
     - 14 used in clusters spare_00, spare_11 and spare_47
     - 63 clusters, 1,260 cells, none used
   * - decap cells
     - none
     - none
     - 63,571 cells, 2,098.6 pF (Power)
     - as release 2.0
     - 63,669 cells, 2,101.5 pF (Power)

The test program of release 2.2 must shift 592 bits into the longest chain
(590 in releases 2.0 and 2.1), and its BIST wait must allow for the two
passes.

For the chip, release 2.2 changes the register port under rst_n, the
version words and the scan chains. A register request that has already
been carried out when rst_n is asserted is not carried out again, and
reg_ack stays high until reg_req falls (Resets). VERSION reads 0x424D0202
and the identification register 0x5B3E1001. The register map, the pins,
the supply taps, the straps, the outline, the port budgets, clocks, modes
and TAP instructions are those of release 2.1. Every view is new, because
the new layout changed the netlist, the parasitics and the timing. The
chains have new lengths and the output-held flag a new position, so scan
patterns must be generated from the 2.2 netlist (Test). No spare cell is
used.

For the chip, release 2.1 changed the register map and the version words
only. ERROR bit 2 reads 1 once the angiography stage has held the output
stream off (out_tvalid high with out_tready low at a clk edge), and it is
cleared by writing 1 to it, like bits 0 and 1. VERSION read 0x424D0201 and
the identification register 0x4B3E1001. Nothing changed at the pins, the
supply taps, the straps or the outline, and the port budgets, clocks, modes
and TAP instructions were those of release 2.0. Its views were written
again from layout e2, since the netlist and the parasitics changed, and its
scan patterns had to be generated from the 2.1 netlist.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``, and ``make
handoff-read`` reads each of them as a top would (scripts README). Each
Liberty view is written in a session of its own, so that no corner takes
another's delays, and every view is timed on the wires of ``bmr.spef``. The
views of layout r9 were written and read in run h6, and the readings of
this section are those of run h6, with release 1.0's (layout r7, run h1)
beside them where they are given.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bmr.gds``
     - layout, merged with the cells' and the SRAMs' layouts
   * - ``bmr.lef``
     - abstract: the die's bounding box as SIZE, pins with antenna data, and
       obstructions over the L on every layer (the kit's three LOCKED
       layers, GatPoly and Metal1 to TopMetal2), which leave the notch free
   * - ``bmr_slow.lib``, ``bmr_typ.lib``, ``bmr_fast.lib``
     - timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C) corners, written with the constraints of mode
       func, on the wires of ``bmr.spef`` and without the port drivers
   * - ``bmr_shift_slow.lib``, ``bmr_shift_typ.lib``, ``bmr_shift_fast.lib``
     - the same with the constraints of mode shift, for the chip's scan
       timing
   * - ``bmr_func.sdc``, ``bmr_capture.sdc``, ``bmr_shift.sdc``,
       ``bmr_bist.sdc``
     - constraints of each mode on the built clock tree, without the port
       drivers
   * - ``bmr.v``
     - netlist of the final database, without fill and antenna cells
   * - ``bmr.spef``
     - parasitics of the nominal extraction
   * - ``bmr.def``
     - routed design with its placement, wires and supply grid
   * - ``bmr.odb``
     - the router's database of the final stage, for the router itself
       (other tools read ``bmr.def``)
   * - ``bmr_spares.csv``
     - the spare list, one line for each spare cell (Spare cells)
   * - ``MANIFEST``
     - every file above with its SHA-256 checksum and size, and the commit
       and state of the working tree that wrote them

Sign-off times the slow corner with 1.12 times the wire capacitance of the
nominal extraction.

Reading the views
~~~~~~~~~~~~~~~~~

A LEF macro is a rectangle, so the SIZE of ``bmr.lef`` is the bounding box,
2,979.84 by 1,863.54 um, and only the obstructions follow the L, as two
rectangles on each layer. The notch (x from 1,788.00 to 2,979.84 um, y from
1,024.38 to 1,863.54 um of the block) carries no obstruction on any layer.
The LEF does not tell that the notch lies outside the block, so the top
takes the outline from ``bmr.def`` or from the Outline section.

The Liberty views must be timed with propagated clocks and with the block's
derates of 5% either way on the block's instance, because their
clock-to-output arcs are written without the derates and their checks with
them. With an ideal clock, OpenSTA takes the clock tree path out of every
arc, since it expects an ideal latency to reach the block's internal
registers.

Every arc of a view counts from the clock at the block's pin, with the
block's clock tree inside the arc. The clock tree path arcs give the
earliest and the latest register clock pin, each midway between its early
and late arrival, for a sharp edge at the pin. In the slow view of layout
r9 they read 1.489 and 2.151 ns for clk (the SRAM clock pins are the
earliest), against 1.541 and 2.117 ns in release 1.0 (run h1).

The port delays of the SDC views count from a reference register inside the
block instead. A top that times a Liberty view against the block's port
budgets moves each input delay later and each output delay earlier by the
arrival of that register, the late arrival for maximum delays and the early
one for minimum delays. The SDC files choose the register from the layout
that they are written on, so the views of layout r9 name other registers
than those of earlier releases. The views of every mode name the same
three registers.

.. list-table:: Reference registers of the SDC views of layout r9, early and late arrival (ns, run h6)
   :header-rows: 1

   * - Clock
     - Reference clock pin
     - Slow
     - Typical
     - Fast
   * - clk
     - ``u_lag_array.g_lane[9].u_lane.even_im[8]$_DFFE_PP_/CLK``
     - 1.910, 2.111
     - 1.248, 1.380
     - 0.866, 0.957
   * - reg_clk
     - ``u_reg_port.reg_rdata[30]$_DFFE_PP0P_/CLK``
     - 0.228, 0.252
     - 0.148, 0.164
     - 0.104, 0.115
   * - tck
     - ``u_tap.ir_shift[2]$_DFFE_PP_/CLK``
     - 0.663, 0.732
     - 0.431, 0.477
     - 0.303, 0.335

.. list-table:: Reference registers of the SDC views of release 1.0 (ns, run h1)
   :header-rows: 1

   * - Clock
     - Reference clock pin
     - Slow
     - Typical
     - Fast
   * - clk
     - ``u_lag_array.g_lane[11].u_lane.sum_re[4]$_DFFE_PP_/CLK``
     - 1.893, 2.092
     - 1.243, 1.374
     - 0.862, 0.953
   * - reg_clk
     - ``u_reg_port.u_ack_sync.meta$_DFF_PP0_/CLK``
     - 0.263, 0.291
     - 0.170, 0.188
     - 0.117, 0.130
   * - tck
     - ``u_tap.dr[14]$_DFFE_PP_/CLK``
     - 0.823, 0.910
     - 0.532, 0.588
     - 0.367, 0.405

Read this way, a view may give a port at most 0.020 ns more slack than the
block's flat timing and at most 0.100 ns less. The view comparison judges
every row against these bounds: the worst slack over all ports and that of
each interface, each reset on its own, for setup and hold at the inputs and
outputs, at the three corners of modes func and shift. The pessimism
allowed stays under the smallest clock insertion of the block (reg_clk,
0.104 ns early at the fast corner in layout r9), so that a view which
counts a clock's latency twice fails as well.

The block bounds the register port inputs into clk and the three resets by
a maximum delay without clock latency (Port budgets). The router's model
writer takes the capturing register's clock latency off every setup and
recovery check, so the views are written with the setup and recovery checks
of these inputs taken from a second model of the same session, written with
ideal clocks, which counts no latency (30 checks in each Liberty session
of run h6). Their hold and removal arcs are left as written, because the block
checks no hold on them.

Every row of run h6 is within the bounds, at the three corners of both
modes. The largest optimism is 0.001 ns. The register port inputs and the
resets read up to 0.015 ns pessimistic, because a flop's setup and recovery
times at an ideal clock edge are a little longer than behind the tree.

.. list-table:: Slack of the views of layout r9 less that of the block (ns, run h6)
   :header-rows: 1

   * - Interface
     - func slow
     - func typ
     - func fast
     - shift slow
     - shift typ
     - shift fast
   * - register port inputs
     - -0.015
     - -0.010
     - -0.003
     - -0.015
     - -0.010
     - -0.003
   * - rst_n
     - -0.014
     - -0.007
     - -0.003
     - -0.012
     - -0.006
     - -0.003
   * - reg_rst_n
     - -0.006
     - -0.003
     - -0.001
     - -0.007
     - -0.003
     - -0.002
   * - trst_n
     - -0.007
     - -0.003
     - -0.002
     - -0.007
     - -0.003
     - -0.002
   * - every other interface
     - -0.005 to +0.001
     - -0.002 to +0.001
     - -0.001 to +0.001
     - -0.005 to +0.001
     - -0.002 to +0.001
     - -0.001 to +0.001

The views of release 2.0 (runs h3 and f10) were written before the second
model and read these inputs optimistic by about the insertion delay of the
capturing clock. A top that holds them must tighten the block's bounds on
these inputs by the optimism of the table below at each corner, for example
the register port inputs from reg_clk to clk to 24.449 ns at the slow
corner and rst_n to 1.378 ns in func. The views of layout r9 need no such
change.

.. list-table:: Worst optimism of the views of release 2.0 (ns, slack of the view less that of the block, run h3)
   :header-rows: 1

   * - Interface
     - func slow
     - func typ
     - func fast
     - shift slow
     - shift typ
     - shift fast
   * - register port inputs
     - +1.801
     - +1.156
     - +0.796
     - +1.801
     - +1.156
     - +0.796
   * - rst_n
     - +1.747
     - +1.128
     - +0.780
     - +1.716
     - +1.113
     - +0.774
   * - reg_rst_n
     - +0.268
     - +0.173
     - +0.118
     - +0.267
     - +0.172
     - +0.118
   * - trst_n
     - +0.735
     - +0.461
     - +0.312
     - +0.735
     - +0.461
     - +0.312
   * - every other interface
     - +0.001
     - +0.001
     - +0.001
     - +0.001
     - +0.001
     - +0.001

The fast view's stream outputs have a clock-to-output of 1.147 to 1.902 ns
against 2.614 to 4.410 ns in the slow view, each written in a session with
one corner loaded (run h6).

Outline
-------

The die is the L polygon itself. Its corners, read from the DIEAREA of the
final DEF of layout r7, are given counterclockwise from the origin. The pin
check found the die of layout r9 equal to it (run o7).

.. list-table:: Corners of the die
   :header-rows: 1

   * - Corner
     - x (um)
     - y (um)
   * - south-west
     - 0.00
     - 0.00
   * - south-east
     - 2,979.84
     - 0.00
   * - east end of the notch's south side
     - 2,979.84
     - 1,024.38
   * - inner corner of the notch
     - 1,788.00
     - 1,024.38
   * - north end of the notch's west side
     - 1,788.00
     - 1,863.54
   * - north-west
     - 0.00
     - 1,863.54

The bounding box is 2,979.84 by 1,863.54 um (5,553,051 um2), and the L
covers 4,552,907 um2. The notch takes x from 1,788.00 to 2,979.84 um and y
from 1,024.38 to 1,863.54 um, 0.4 of the width by 0.45 of the height. The FFT
engine faces the block across two edges: the notch's west side (x =
1,788.00 um), which carries the current stream pins, and the notch's south
side (y = 1,024.38 um), which carries no pins.

The core lies 10.08 um inside the die at the west and east edges and
11.34 um inside at the south and north edges, from (10.08, 11.34) to
(2,969.76, 1,852.20) um with its notch from (1,777.92, 1,013.04) um. Between
the core and the die edge there are only the signal pins and the ends of the
supply straps, where the ring's taps land.

.. list-table:: Keep-outs for the top
   :header-rows: 1

   * - Area
     - Layers
     - Rule
   * - the L
     - every layer up to TopMetal2
     - No top-level cell or wire. The block routes signals on Metal2 to
       Metal5 and its supply on Metal1, Metal5, TopMetal1 and TopMetal2 over
       the whole L. Metal fill is left to the chip (What the chip
       completes).
   * - the notch
     - all
     - Free for the FFT engine. The GDS of layout r7 has no shape in it, and
       its prBoundary (189/4) is the L polygon (read with KLayout for the
       manual of release 1.0). The GDS of layout r8 was read the same way,
       by hand with KLayout's Python module: of its 38 layers none has a
       shape whose bounding box overlaps the notch, but for the
       prBoundary, which is the same L polygon. The GDS of layout r9 was
       not read this way.
   * - the margin between the die edge and the core
     - all
     - Holds only the signal pins. The chip ring reaches across it to the
       supply taps on the ends of the straps (Power).

The LEF abstract gives the bounding box as its SIZE, because a LEF macro is
a rectangle, and obstructs every layer from GatPoly to TopMetal2 over the L
only, as two rectangles a layer (x 0 to 1,788.00 um over the full height,
and x 1,788.00 to 2,979.84 um up to y = 1,024.38 um). The notch carries no
obstruction (LEF reading of layout r9, run h6).

Pins
----

Every signal pin is a rectangle 1.00 um deep and 0.20 um wide with its
outer edge on the die edge, on Metal3 on the vertical edges and on Metal2 on
the south edge. The west edge of the north arm has no pins, because the
histogram SRAMs lie against it. The current stream pins are reached from the
notch, at x above 1,788.00 um.

The tables below are the output of ``scripts/pin_table.py`` on the final DEF
of layout r7. The pin check compares the final DEF of layout r9 with a
record of that DEF, and found every pin equal in name, direction, layer,
position and shape (351 pins with 480 shapes, run o7). Positions are pin
centres along the edge. The script groups the pins by interface, and the
clock and reset of the register port and of the test access port are
counted in those interfaces.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 16 6 16 10 22 10 14

   * - Interface
     - Pins
     - Edge
     - Layer
     - Centres (um)
     - Pitch (um)
     - Pin, x by y (um)
   * - current stream
     - 67
     - west side of the notch
     - Metal3
     - y 1,333.08 to 1,554.84
     - 3.36
     - 1.00 x 0.20
   * - reference stream
     - 67
     - south edge
     - Metal2
     - x 1,410.72 to 1,569.12
     - 2.40
     - 0.20 x 1.00
   * - output stream
     - 99
     - west edge
     - Metal3
     - y 757.68 to 1,004.64
     - 2.52
     - 1.00 x 0.20
   * - register port
     - 75
     - west edge
     - Metal3
     - y 379.26 to 628.32
     - 3.36 to 3.78
     - 1.00 x 0.20
   * - clock and reset
     - 2
     - west edge
     - Metal3
     - y 336.42 to 339.78
     - 3.36
     - 1.00 x 0.20
   * - scan and test
     - 34
     - west edge
     - Metal3
     - y 170.10 to 280.98
     - 3.36
     - 1.00 x 0.20
   * - test access port
     - 5
     - west edge
     - Metal3
     - y 631.68 to 645.12
     - 3.36
     - 1.00 x 0.20

.. list-table:: Clock and reset pins
   :header-rows: 1
   :widths: 20 30 20 30

   * - Port
     - Edge
     - Layer
     - Centre (um)
   * - clk
     - west edge
     - Metal3
     - y 336.42
   * - rst_n
     - west edge
     - Metal3
     - y 339.78
   * - reg_clk
     - west edge
     - Metal3
     - y 403.20
   * - reg_rst_n
     - west edge
     - Metal3
     - y 517.44
   * - tck
     - west edge
     - Metal3
     - y 631.68
   * - trst_n
     - west edge
     - Metal3
     - y 645.12

The register port's pitch steps between 3.36 and 3.78 um because each pin
is rounded to the 0.42 um track. Scan inputs and outputs alternate in the
scan column (scan_in[0], scan_out[0], scan_in[1] and so on), followed by
scan_en and test_mode.

Power
-----

The block has one supply, VDD at 1.20 V nominal, and its ground VSS. Its
supply pins are the TopMetal1 and TopMetal2 straps of both nets.

.. list-table:: Supply grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - Extent
   * - Metal1
     - east-west
     - 0.44
     - 7.56 (rails on every row boundary, VDD and VSS alternating)
     - rows
   * - Metal5
     - east-west
     - 2.0
     - 25.2
     - over each SRAM, across its Metal4 supply pins
   * - TopMetal1
     - north-south
     - 4.0
     - 75.6, VDD and VSS 37.8 apart
     - whole L, from the south end of the core
   * - TopMetal2
     - east-west
     - 5.0
     - 75.6, VDD and VSS 37.8 apart
     - whole L, from the west end of the core

The chip ring must feed each net at the five taps below, three on the south
edge and two on the west edge, as the specification's Floorplan section
places them. They are the power sources of the sign-off configuration and
the only sources of its IR drop analysis. A south tap lands on the south end
of a TopMetal1 strap and a west tap on the west end of a TopMetal2 strap.
The tap points were checked against the routed straps of layout r7 by the
supply tap check (run o3), and the pin check found every TopMetal1 and
TopMetal2 strap of layout r9 equal to those of layout r7 (131 straps, run
o7). The Metal1 rails and the Metal5 straps come from the same grid script
and were not compared.

The block holds 63,669 decap cells (54,647 sg13g2_decap_8 and 9,022
sg13g2_decap_4), 2,101.5 pF between VDD and VSS at the typical corner, of
which 883.2 pF lie in the lane band and in 30 um strips beside the pin edges
of the histogram macros, where the current density is highest, and
1,218.3 pF in the rest of the core (layout r9, run o7). If a busy cycle
drew its charge from them and the block's quiet nets alone, the supply
would drop by about 178 mV (estimate of layout r8), where the specification
allows 24 mV within a cycle. The droop that the cells see therefore depends
mostly on the chip's ring and package (the specification's Decoupling
section). No dynamic drop analysis was run.

The IR check reports the total power and the current of every grid resistor,
not the current of each tap. The tap current script adds, for each tap, the
current of every grid segment and via that leaves a node of the tap's layer
inside its source box (4 by 4 um on TopMetal1, 5 by 5 um on TopMetal2). On
the IR results of layout r8 (run f10) the five taps of each net add up to
55.31 mA, 0.9994 (VDD) and 0.9993 (VSS) times the 55.35 mA of 66.42 mW at
1.20 V. The 0.07% that is missing is the leakage of the decap cells
(0.047 mW), which the report's power includes and the drop analysis does
not load. An earlier count added only the current that crossed the edge of
each box and missed 0.264 mA that a via stack inside the box of the VDD tap
at (1,497.88, 13.12) carries down to the Metal1 rail, so that script failed
on layout r8 (0.9946). The split holds for ideal sources at equal voltage.
With the ring's own resistance the taps nearer the ring's feeds will carry
more. The current at other corners was not measured.

.. list-table:: Supply taps and their current (layout r8, run f10)
   :header-rows: 1

   * - Net
     - Taps, in the order of the table below (mA at full load)
     - Sum (mA)
     - At 1.25 times full load (mA)
   * - VDD
     - 10.22, 10.08, 12.71, 9.98, 12.32
     - 55.31
     - 12.78, 12.60, 15.89, 12.48, 15.40
   * - VSS
     - 8.13, 10.94, 12.82, 10.52, 12.90
     - 55.31
     - 10.16, 13.67, 16.03, 13.15, 16.12

The table of release 1.0 below gives each tap's place. Its taps added up to
53.17 mA (VDD) and 53.19 mA (VSS) with the corrected count.

.. list-table:: Supply taps and their current at full load (release 1.0, run f5)
   :header-rows: 1

   * - Net
     - Edge
     - Layer
     - Tap (um)
     - Full load (mA)
     - 1.25 times full load (mA)
   * - VDD
     - south
     - TopMetal1
     - 515.080, 13.120
     - 9.92
     - 12.39
   * - VDD
     - south
     - TopMetal1
     - 1,497.880, 13.120
     - 9.75
     - 12.19
   * - VDD
     - south
     - TopMetal1
     - 2,480.680, 13.120
     - 12.34
     - 15.43
   * - VDD
     - west
     - TopMetal2
     - 12.580, 440.740
     - 9.61
     - 12.01
   * - VDD
     - west
     - TopMetal2
     - 12.580, 1,423.540
     - 11.56
     - 14.45
   * - VSS
     - south
     - TopMetal1
     - 477.280, 13.120
     - 7.91
     - 9.88
   * - VSS
     - south
     - TopMetal1
     - 1,460.080, 12.710
     - 10.60
     - 13.26
   * - VSS
     - south
     - TopMetal1
     - 2,518.480, 13.120
     - 12.49
     - 15.61
   * - VSS
     - west
     - TopMetal2
     - 12.580, 478.540
     - 10.09
     - 12.61
   * - VSS
     - west
     - TopMetal2
     - 12.580, 1,385.740
     - 12.10
     - 15.12

Full load is the testbench's workload run, one pair every 1,600 clk cycles,
with activity from a simulation without delays, so glitches are not
counted. The block's limit on static IR drop is 2% of the supply at 1.25
times full load, measured from ideal sources at the ten taps. The drop in
the ring and the pads up to the taps therefore comes on top of the figures
below and belongs to the chip's own budget.

.. list-table:: IR drop of layout r9 against the block's limit
   :header-rows: 1

   * - Load
     - VDD
     - VSS
     - Limit
     - Share of the limit used
     - Run
   * - full load
     - 0.715% (8.58 mV)
     - 0.605% (7.26 mV)
     - 1.6%
     - 45%, 38%
     - f14, VSS scaled from the IR map
   * - 1.25 times full load
     - 0.893% (10.72 mV)
     - 0.756% (9.07 mV)
     - 2% (24.0 mV)
     - 45%, 38%
     - the IR map of the IR check of f14, drawn in h6

.. list-table:: IR drop against the block's limit (release 1.0)
   :header-rows: 1

   * - Load
     - VDD
     - VSS
     - Limit
     - Share of the limit used
     - Run
   * - full load
     - 0.660% (7.92 mV)
     - 0.615% (7.38 mV)
     - 1.6%
     - 41%, 38%
     - f5
   * - 1.25 times full load
     - 0.825% (9.90 mV)
     - 0.769% (9.23 mV)
     - 2% (24.0 mV)
     - 41%, 38%
     - f5, scaled from its IR check by the IR map (record w1)

The worst drop of layout r9 lies just west of the notch's west edge, about
100 um above its inner corner, at (1,761.6, 1,126.4) um (IR map of run f14).
That of layout r8 lay at (1,701.6, 1,435.9) um (run f10), and that of
release 1.0 lay south of the inner corner of the notch, at (1,768.8,
763.6) um (run f5). The decaps hold charge for a cycle's switching and do
not change a static drop.

Clocks
------

The three clocks are asynchronous to each other. Each mode holds scan_en
and test_mode constant by case analysis. Every clock has 0.19 ns of setup
and 0.05 ns of hold uncertainty, and cell and net delays are derated by 5%
either way.

.. list-table:: Clock periods by mode (ns)
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - clk
     - reg_clk
     - tck
     - Use
   * - func
     - 0
     - 0
     - 6.25
     - 40
     - 50
     - operation
   * - capture
     - 0
     - 1
     - 40
     - 40
     - 50
     - scan capture
   * - shift
     - 1
     - 1
     - 40
     - 40
     - 50
     - scan shift
   * - bist
     - 0
     - 0
     - 6.25
     - 40
     - 50
     - memory BIST at speed

The clock tree of layout r9 was measured by the clock check on its final
database (run o7), and that of release 1.0 by run o3 on layout r7. The tree
of layout r9 is built with the settings of release 2.0 and also clocks the
126 spare flops and 63 spare clock gates. An arrival is the mean of the
early and late arrival at a register's clock pin, less the time of the
clock edge, timed with the constraints of mode func. The tree is the same
in every mode. These arrivals include the driver
that the block's own constraints put on every input, which the hand-off
views leave out.

.. list-table:: Insertion delay and skew (layout r9, run o7)
   :header-rows: 1

   * - Sinks
     - Count
     - Slow: earliest, mean, latest (ns)
     - Slow spread (ns)
     - Fast: earliest, mean, latest (ns)
     - Fast spread (ns)
   * - clk flops
     - 8,766
     - 2.005, 2.101, 2.240
     - 0.236
     - 0.891, 0.938, 0.983
     - 0.092
   * - clk SRAM clock pins
     - 20
     - 1.578, 1.676, 1.723
     - 0.145
     - 0.736, 0.757, 0.786
     - 0.050
   * - reg_clk flops
     - 37
     - 0.348, 0.350, 0.351
     - 0.003
     - 0.149, 0.149, 0.150
     - 0.001
   * - tck flops
     - 53
     - 0.750, 0.763, 0.780
     - 0.030
     - 0.340, 0.345, 0.351
     - 0.011

.. list-table:: Insertion delay and skew (release 1.0, run o3)
   :header-rows: 1

   * - Sinks
     - Count
     - Slow: earliest, mean, latest (ns)
     - Slow spread (ns)
     - Fast: earliest, mean, latest (ns)
     - Fast spread (ns)
   * - clk flops
     - 8,619
     - 2.030, 2.109, 2.232
     - 0.202
     - 0.906, 0.948, 1.000
     - 0.094
   * - clk SRAM clock pins
     - 20
     - 1.657, 1.691, 1.713
     - 0.057
     - 0.757, 0.772, 0.788
     - 0.032
   * - reg_clk flops
     - 37
     - 0.356, 0.357, 0.358
     - 0.002
     - 0.150, 0.151, 0.152
     - 0.002
   * - tck flops
     - 53
     - 0.906, 0.926, 0.941
     - 0.035
     - 0.393, 0.400, 0.407
     - 0.014

In layout r9 the SRAM clock pins lead their read registers by 0.357 to
0.531 ns at the slow corner (mean 0.431 ns) and 0.153 to 0.217 ns at the
fast one (run o7), and in release 1.0 by 0.349 to 0.467 ns at the slow
corner. The sign-off's timing of layout r9 (run f14) puts the latest clk
arrival at 2.297 ns at the slow corner and the clk skew at 0.224 ns. The
chip's tree should deliver clk to the block's pin so that the block's
mean arrival lines up with the clock at the FFT engine's and the other
neighbours' registers.

The port budgets count from the clock edge as it arrives at one reference
register of each clock, the register whose arrival is nearest the mean of
its clock. The mode SDC files choose it when they are read, from the
arrivals of the layout loaded at that time, and name it in every port delay
(``-reference_pin``). The SDC views of the hand-off were written with the
block's wires loaded, and the registers that they name, with their
arrivals at each corner, are listed under Hand-off views.

The Liberty views carry the insertion delay as clock tree path arcs on clk,
reg_clk and tck. In the views of layout r9 they read 1.489 and 2.151 ns for
clk at the slow corner, the earliest SRAM clock pin and the latest flop
(run h6). The clock check read 0.089 ns more (1.578 and 2.240 ns, run o7),
which is the port driver that the views leave out. In release 1.0 they read
1.541 and 2.117 ns, and the clock check 0.115 ns more (run h1).

Port budgets
------------

A budget is the part of the period that the top may use outside the block.
An input with a budget of 2.5 ns must be stable at the pin 2.5 ns after the
clock edge reaches the reference register. An output with 2.5 ns leaves the
top 2.5 ns, setup of its capturing register included, before the next edge
at the reference register. Every minimum delay is 0, so hold is checked as if
the top's part of each path took no time.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Far end
   * - cur_tvalid, cur_tdata, cur_tlast in, cur_tready out
     - clk
     - 2.5
     - 2.5
     - FFT engine, adjacent
   * - ref_tvalid, ref_tdata, ref_tlast in, ref_tready out
     - clk
     - 3.4
     - 3.4
     - frame-store controller, across the die
   * - out_tready in, out_tvalid, out_tdata, out_tuser, out_tlast out
     - clk
     - 2.8
     - 2.8
     - angiography stage
   * - reg_req, reg_write, reg_addr, reg_wdata in, reg_ack, reg_rdata out
     - reg_clk
     - 20
     - 20
     - register master, half the period
   * - tms, tdi in, tdo out
     - tck
     - 10
     - 10, tdo launched on the falling edge
     - test controller
   * - scan_in[0] to [14], scan_out[0] to [14]
     - clk
     - 2.5 (func, bist), 16 (capture, shift)
     - the same
     - tester, 40% of the clk period
   * - scan_in[15], scan_out[15]
     - reg_clk
     - 16
     - 16
     - tester, 40% of the reg_clk period

The budgets hold in every mode. In the block's own timing every input, the
clocks included, is driven by an ``sg13g2_buf_4`` (pin X), and every output
drives 20 fF.

The resets carry no budget. Each is bounded from its pin to its loads and has
no hold check: rst_n to half a clk period (3.125 ns in func and bist, 20 ns
in capture and shift), reg_rst_n to 20 ns and trst_n to 25 ns. scan_en and
test_mode are constant in each mode and are not timed. In shift, scan_en
feeds a buffer tree, and its change between shift and capture is left to
the tester's timing.

Inside the block the crossings are bounded without hold checks: reg_clk to
clk by 26.25 ns (the register budget and one clk period), and clk to
reg_clk, tck to clk and clk to tck by one clk period.

Constraints at the top
~~~~~~~~~~~~~~~~~~~~~~

The mode SDC files are the block's own constraints. Their clocks are created
on the block's ports and their port delays stand for the top's logic, so the
top does not source them as they stand. The Liberty views and the SDC files
are written without the port drivers, because a timing model counts the
driver into every arc and the top's real driver would be counted twice.

A top that places the block as a macro reads the Liberty view of each
corner and times its own paths to and from the block's pins. Its
constraints must add what the views do not carry:

- clk, reg_clk and tck asynchronous to each other, or the block's bounds on
  the crossings.
- The mode's case analysis on scan_en and test_mode.
- For reg_req, reg_write, reg_addr and reg_wdata, the block's bound of
  26.25 ns from reg_clk and no hold check, and for each reset its bound
  and no hold check. The views give the register port inputs setup and
  hold arcs to clk, where the block samples them after the synchronized
  request. Their setup arcs, like the resets', count no clock latency, as
  the bounds do, so they hold only under those bounds.
- For capture, the netlist, SPEF and mode SDC. The views are written in
  modes func (bist has the same constraints) and shift, each with scan_en
  and test_mode held constant.

The tool that writes the Liberty views warned that it leaves out path
exceptions given with ``-through`` or ``-to``, so a view can be tighter than
the block's own timing on such paths. A top that times the block flat, from
``bmr.v`` and ``bmr.spef``, takes the crossing bounds, reset bounds and case
analysis of the mode's SDC under the block's instance name, and leaves out
its clocks, port delays, drivers and loads.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Release
   * - rst_n
     - clk
     - 200 ns (32 clk periods)
     - through a two-flop synchronizer, directly from the pin in capture and
       shift
   * - reg_rst_n
     - reg_clk
     - 160 ns (4 reg_clk periods)
     - through a two-flop synchronizer
   * - trst_n
     - tck
     - 50 ns (1 tck period)
     - directly, with tms held high

Every reset is asserted asynchronously and is active low. The minimum
lengths count with all three clocks running, because rst_n must last until
the TAP has seen the BIST acknowledge, running and done fall, and reg_rst_n
must clear its release synchronizer. Each clock may run slower than the
periods in Clocks, at any ratio to the others. rst_n must then last at
least 32 clk periods and two tck periods, reg_rst_n four reg_clk periods
and trst_n 50 ns.

At power-up all three resets are held low until the supply and the clocks
are stable, and each for at least its minimum length after that. The
specification sets no order of release, and each reset can be applied alone
with the effects below. The final netlist of release 1.0 was simulated
with trst_n, reg_rst_n and rst_n released in that order (run o3). The
testbench's resets run applies each reset alone during traffic and register
transfers, and rst_n at each of the first ten reg_clk edges of a transfer
whose reg_req the master holds after reg_ack. It passed on the RTL of
release 2.2 (sign-off bench check, run f14). After rst_n is released, cur_tready,
ref_tready and out_tvalid stay low until both histograms have been cleared,
270 clk cycles or less, and STATUS then reads 0x00000010.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_n
     - Every pair in flight is dropped and an output A-line ends at once
       without TLAST. The registers and the sequence count return to their
       reset values, and a pending or running BIST is abandoned with its
       result cleared. No register access is carried out during the reset.
       A request already carried out keeps its acknowledge, which rises
       during the reset if need be and stays high until reg_req falls, and
       is not carried out again. One not yet carried out, or raised during
       the reset, is carried out and acknowledged after the release, against
       the reset values, if reg_req is still high. reg_ack never falls while
       reg_req is high, and each request is acknowledged once. Both stream
       sources must restart at beat 0 of the same pair.
   * - reg_rst_n
     - reg_ack falls and reg_rdata returns to 0. The master must lower
       reg_req in its own reset, at least three clk periods before the
       release, so that reg_ack does not rise after the release without a
       request. A transfer whose reg_req falls before reg_ack rises may or
       may not take effect.
   * - trst_n
     - The TAP enters Test-Logic-Reset with IDCODE selected. A BIST run
       that was started goes on, and its result stays in BIST_RESULT.

Test
----

.. list-table:: Mode pins
   :header-rows: 1

   * - Pin
     - Function
   * - test_mode
     - Static, 1 in capture and shift. It bypasses the reset synchronizers
       so that rst_n and reg_rst_n drive the resets from the pins, and makes
       the SRAM read registers load their scan input.
   * - scan_en
     - 1 in shift. Every scan flop loads its scan input, and every clock
       gate is open.
   * - scan_in[15:0], scan_out[15:0]
     - chain ends, shifted at 25 MHz (40 ns)

Every flop of clk and reg_clk is a scan flop on one of 16 chains, and no
chain mixes clocks. The 53 flops of the TAP stay off the chains. Each of
the 126 spare flops follows the nearest clk flop in that flop's chain. Its
D is tied low, so it loads 0 in capture.

The output-held flag is the synthesized flop u_regs.error[2], position 469
of chain 2 (counted from scan_in, 584 flops). In capture it loads
out_tvalid AND NOT out_tready OR its own value unless ERROR bit 2 is
written. Patterns must be generated from the 2.2 netlist, because the
chains and the flag's position are new, and must hold out_tready or mask
that position. The scan capture check shifts out_tvalid (chain 2,
position 570) in as 1, captures once, and reads the flag as 1 with
out_tready low and 0 with it high (final netlist of layout r9, run o7). In
release 2.1 the flag was the spare flop spare_00_sdfrbp_1_a1 at position 32
of chain 2, and in release 2.0 that position loaded 0.

The chain lengths below are those of layout r9, as the layout flow traced
them from each scan_in to its scan_out. The scan shift check shifted every
chain through without an error on the final netlist (run o7).

.. list-table:: Scan chains (layout r9)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0, 8
     - clk
     - 580
   * - 7, 14
     - clk
     - 581
   * - 1, 11
     - clk
     - 582
   * - 2, 4, 10
     - clk
     - 584
   * - 6
     - clk
     - 585
   * - 3, 12
     - clk
     - 586
   * - 5
     - clk
     - 588
   * - 13
     - clk
     - 591
   * - 9
     - clk
     - 592
   * - 15
     - reg_clk
     - 37

The 16 chains hold 8,803 flops, the 8,677 synthesized scan flops of release
2.2 and the 126 spare flops. The scan shift check drives clk and reg_clk
from one 40 ns clock.

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0b0001. trst_n is not synchronized, and its release must come with
tms high. tdo changes on the falling edge of tck and is driven low outside
Shift-IR and Shift-DR. It has no output enable.

.. list-table:: TAP instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0b0000
     - EXTEST
     - bypass
   * - 0b0001
     - IDCODE
     - identification, 32 bits, selected after reset
   * - 0b0010
     - SAMPLE/PRELOAD
     - bypass
   * - 0b1000
     - BIST_START
     - bypass. Entering Run-Test/Idle with this instruction requests a BIST
       run, and TCK must then run for at least four more cycles (below).
   * - 0b1001
     - BIST_STATUS
     - 18 bits: 15:0 fail bits, 16 done, 17 running
   * - 0b1111
     - BYPASS
     - bypass

Other codes select the bypass register. The identification register reads
0x5B3E1001 in release 2.2, on the final netlist of layout r9 (the IDCODE
check, run o7).

.. list-table:: Identification register
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x5
   * - 27:12
     - part number
     - 0xB3E1
   * - 11:1
     - manufacturer
     - 0
   * - 0
     - fixed
     - 1

The 32-bit parameter ``IDCODE`` of ``bmr`` sets the whole word, and the
chip sets the manufacturer field through it. Its default is
``IDCODE_DEFAULT`` in ``bmr_pkg``. The delivered layout is built with the
default, so another manufacturer field needs the block built again from the
RTL with the parameter set, or a change of the constant inputs of the
identification register's capture logic in the layout. Either must be
followed by LVS and an IDCODE read on the changed netlist, and neither has
been tried.

The memory BIST runs March C- twice on all 16 SRAMs at the core clock,
first on solid words and then on the checkerboard background (0xAAAAAAAA
for zeros and 0x55555555 for ones). In each pass the single-port macros and
port A of the two-port macros run first, then port B. A run goes as
follows:

1. Shift BIST_START into the instruction register, enter Run-Test/Idle and
   give at least four more TCK cycles before TCK stops. For a start made
   during rst_n they count from its release. The interface description
   (Test access port) gives the rule for a slower clk and for starts in
   quick succession.
2. Admission closes two clk cycles after the start becomes pending. A pair
   that has begun on either stream by then is filled in full, and every
   pair in flight is sent in full.
3. The BIST runs for 10,244 clk cycles (64.0 us at 160 MHz), both
   histograms are cleared and every slot is emptied, and the streams open
   again. The wait of the test program counts from the end of the last
   pair in flight.
4. Read BIST_STATUS until done (bit 16) is set, or read BIST_RESULT
   (0x06) over the register port. The macros passed when all 16 fail bits
   are 0, and BIST_RESULT then reads 0x00010000.

STATUS bit 1 shows a pending or running BIST, bit 2 done and bit 3 a
failure on some macro. A core reset abandons the run. On the RTL of
release 2.2 the procedure passed in the testbench's bist run from idle and
with pairs in flight (sign-off bench check, run f14), and in its bridge and
fault runs each BIST failed the faulty macro alone (the Scripts document,
section Memory faults in simulation). On the final netlist of layout r9
the bench run bist and the fault runs with stuck bits and with bridges
between neighbouring bits passed (own checks, run o7). These runs have no
timing. On the final netlist of release 1.0 it was simulated from idle,
with pairs in flight, and with one stream into a pair while trst_n was
pulsed, and every macro passed each time (run o3).

.. list-table:: Fail bits (BIST_STATUS and BIST_RESULT, bits 15:0)
   :header-rows: 1

   * - Bits
     - Macro
   * - 4s + b (s = 0 to 2)
     - slot s, b = 0 current even, 1 current odd, 2 reference even,
       3 reference odd
   * - 12 + 2h + b (h = 0, 1)
     - histogram h, b = 0 even bank, 1 odd bank

Spare cells
-----------

The block carries 63 clusters of spare cells, so that a later fix can be
made by a metal-only change: the fix takes cells that are already placed,
and only Metal1 to Metal5 and their vias change, while the base layers, the
outline, the pins and the supply taps stay as they are. A cluster takes two
abutting rows, 64 um wide, and the decaps keep 5 um from it, which leaves
room for the wires of such a change.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Cell
     - Count
     - Connection in the delivered layout
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1
     - 2 each
     - inputs tied low, output open
   * - sg13g2_inv_4, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_mux2_1,
       sg13g2_xor2_1, sg13g2_buf_2, sg13g2_buf_8
     - 1 each
     - inputs tied low, output open
   * - sg13g2_sdfrbp_1
     - 2
     - clock from the clk tree, reset of the clk domain, scan enable from
       the scan_en tree, on a clk chain, D tied low
   * - sg13g2_slgcp_1
     - 1
     - clock from the clk tree, test enable on scan_en, enable tied low,
       GCLK open
   * - sg13g2_tielo
     - 4
     - at most seven tied inputs each

The 1,260 spare cells include 126 spare flops. Clusters stand in rows along
the lane band, the north strip and the band between the histogram rows,
one beside each control unit (``u_reg_port``, ``u_tap``, ``u_mbist``,
``u_slot_ctrl``, ``u_egress``), and 12 more where a register lay far from
every other cluster. None stands on a macro, in a narrow channel or in the
inner corner. Every register of the block lies within 210 um of a cluster
centre, the farthest 195.2 um (spare check on the final DEF of layout r9:
8,730 registers, 63 clusters, run o7).

The spare list ``bmr_spares.csv`` of the hand-off gives every spare cell
with its cluster and the lower-left corner of its placement.

.. list-table:: Columns of the spare list
   :header-rows: 1

   * - Column
     - Contents
   * - ``instance``
     - instance name, ``spare_NN_<cell>_<a|b><k>``: cluster NN, ``a`` for
       the lower row and ``b`` for the upper row, k counting the cells of one
       kind in that row
   * - ``cell``
     - library cell
   * - ``cluster``
     - ``spare_NN``
   * - ``x_um``, ``y_um``
     - lower-left corner of the cell in the block (um)

Release 2.2 uses no spare cell, so its spare list has no column ``used``,
as in release 2.0.

The spare gates are dont_touch, so no repair step sizes, moves or removes
them. The spare flops and the spare clock gates are not, because the clock
tree takes them as sinks like every other flop and gate. A metal-only change
needs the block's sign-off again and new views, with the pins unchanged.

Spares of release 2.1
~~~~~~~~~~~~~~~~~~~~~

Release 2.1 used 14 of the spares of layout r8, which kept their names, and
its spare list had a last column ``used`` (yes or no). The cells used and
what remained in each of their clusters were:

.. list-table:: Spares used by release 2.1
   :header-rows: 1

   * - Cluster
     - Cells used
     - Function
     - Cells left
   * - spare_00 (beside the egress unit)
     - sdfrbp_1_a1, nand2_1_b1, o21ai_1_b1
     - the flag and its next state
     - 13
   * - spare_11 (between the egress unit and the register port)
     - nand2_1_b1, nand2_1_b2, a21oi_1_b1, nor2_1_b1, inv_1_b1, inv_1_b2
     - the clear term, ERROR bit 2 and VERSION bit 0 of the read data
     - 10
   * - spare_47 (beside the TAP)
     - mux2_1_b1, nor2_1_b1, nor2_1_b2, inv_1_b1, inv_1_b2
     - IDCODE capture of bits 28 to 30
     - 11

What the chip completes
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State of the block
     - For the chip
   * - metal fill and density
     - No metal fill, only filler and decap cells. Density rules not run
       (release 1.0, run f4).
     - fill over the block with its GDS in place, and check density there
   * - the kit's extra DRC rules
     - Not run, because the sign-off leaves them out for a block of this
       size (``[decks] extra_rules = false``). The 590 rules that were run
       on release 1.0 are clean (run f4).
     - run them on the chip with the block in place
   * - SRAM interiors
     - black boxes in the block's DRC and LVS
     - The kit's layouts are merged into ``bmr.gds``, so the chip's DRC and
       LVS see them unless they are treated as black boxes there too.
   * - boundary register
     - None. EXTEST and SAMPLE/PRELOAD select the bypass register.
     - in the pad ring
   * - seal ring
     - none
     - around the die
   * - supply ring
     - ten taps (Power)
     - reach every tap with the ring
   * - IDCODE manufacturer field
     - 0
     - rebuild or change the block (Test)
   * - supply decoupling
     - 2,101.5 pF of decap cells, too little to hold the droop of one busy
       cycle to the specification's 24 mV alone. No dynamic drop analysis
       was run.
     - decoupling in the ring and package, and a dynamic drop analysis with
       the block in place

Open items
----------

``signoff/pending`` lists two items for release 2.2, ``bmr:mutants`` and
``place_setup_slack``. Neither changes the delivered views.

``bmr:mutants`` is a fault of the sign-off's fixed time limit. The mutant
check draws 30 mutants over every module, of which 85% must be caught, and
20 in control logic, of which 70% must be caught. The mutant that drops the
reset of ``u_phase_hist.target`` is of the kind that the check sets aside.
Its analysis proves that case in 12.0 to 21.8 s of CPU, but the check stops
it at 15 s, so the count varies from run to run. On the RTL of release 2.2
the analysis ended within the limit, and the check caught 26 of 30 (86.7%)
and 18 of 20 in control (90%) and passed, in run f14 and in CI trial c10.
Where the analysis was cut off, the check caught 25 of 30, as in run f11
(release 2.1) and in runs f9 and f10 and trials m7 and m8 (release 2.0).
The six other survivors are those of releases 2.0 and 2.1. They were run
again with waveforms over all twelve bench runs of the 2.0 RTL, and none
changes a port of the block (run m6). This was not repeated on 2.1 or 2.2,
whose changes touch none of those units. The reset-hold check, every bench
run with that register held without its reset, passes on the RTL of
release 2.2. It is evidence from these runs and not a proof.

``place_setup_slack`` records the setup estimate at placement of layout r9,
-0.004 ns on one lane path, timed with ideal clocks and placement
parasitics before the clock tree. The repair after the tree and on
extracted wires clears it, and the sign-off reads a setup slack of
+0.296 ns at the slow corner and a hold slack of +0.088 ns at the fast
corner (run f14).

The other known weaknesses are listed below, each from the run named.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - memory BIST
     - Run in simulation without timing, so not at speed. Solid and
       checkerboard words give two bits of the same parity the same value,
       so a swap of two such bits is not found.
     - m6 (RTL of release 2.0)
   * - global route
     - No overflow at the first global route. After the repair's
       incremental rerouting, the global routes carried into detailed
       routing overflowed their gcell edges by 2 tracks, which the router
       reported when the repair on extracted wires began. The detailed
       router ended with 0 violations, as it did for the 1 track of layout
       r8.
     - layout r9
   * - router markers at the notch
     - The 67 markers of the cur_* pins against the notch are those of
       release 2.0. The sign-off's routing check passes.
     - f14
   * - the sign-off's RTL check
     - 1,481 of 29,349 compare points (the lane multipliers) rest on 20,000
       random cycles rather than a proof (release 1.0)
     - f5
   * - power
     - 66.07 mW at full load in the sign-off and 66.86 mW in the own power
       check, both without glitches (63.8 mW in release 1.0, run f5)
     - f14, o7
   * - crossings in mode shift
     - not searched (release 1.0)
     - f5
   * - Liberty views
     - Modes func and shift only. The views of release 2.0 read the
       register port inputs and resets up to 1.80 ns optimistic at the slow
       corner, and those of layout r9 read every port within the bounds
       (Hand-off views).
     - h3, h6
