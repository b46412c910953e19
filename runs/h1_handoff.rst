Run h1: hand-off views of layout r7 and one reading of each
===========================================================

Run h1 wrote the hand-off views of layout r7 with ``make -o
build/bmr/final.gds handoff`` and read each of them with ``make -o
build/bmr/final.gds handoff-read``, on commit 569027c with the hand-off
scripts of this record not yet committed, 4 threads. The ``-o`` keeps make
from looking at the layout stages, whose digests were checked to be
unchanged beforehand. The layout is the rebuild of run f5 (final DEF
``c1d82825f3a4...``, GDS ``be485fcb52a5...``). Writing the views took under
a minute and reading them 8 min 40 s.

Views
-----

The slow corner's session extracts the SPEF and every other session reads
it back. The LEF's obstructions are cut to the L after the session, and the
manifest is written last (its first line, a comment, left out):

.. code-block:: text

   commit 569027c7e7cb10af81f45e8c4015da9dd6b38d52
   tree with uncommitted changes in 8 paths: flow/handoff.tcl, scripts/README.rst, scripts/handoff.mk, tools/tools.mk, scripts/handoff_lef.py, scripts/handoff_manifest.py, scripts/handoff_read/, scripts/mutant_trace/
   # sha256, bytes, file
   c1d82825f3a4fe71f600b112aeed99e35b0d8f9dca44ebbb0f812d3211707bf5     167861923  bmr.def
   be485fcb52a59c108b42a073ef4fbc4f4c91bd610001960512e08c829573af98     177746972  bmr.gds
   84d16b0aa232044add681f61d0922028959c14d847984e37886e5fe83c3280c2        193096  bmr.lef
   0167b7ee40c5a46ba2ba8c860d5464bfd99e28158018f306ecbabb59d7f849eb     254160242  bmr.odb
   f30f5e18c69d9e103ff0aed93b5b4fde4c4858fac39170ea5aed21cdbf9882d8     200847709  bmr.spef
   8cc9c2e743a8977ea883c2639fc3bc9d16b8aa5e7496cefc1b7dc8a48e20aa7c      35507686  bmr.v
   f67966ff9533e31c57dc54f626ef2f07c35de7b2225d0ecf68528a043b4b00c4        128443  bmr_bist.sdc
   4d5e4dac715127ce80431bf5b14fc0e8c9052e65b120cf2a32efc59f6a61ebde        128442  bmr_capture.sdc
   30b2ee8c9585a3e42938928b315ebfb0136ea2eb5411c5216e66720efafc9043       1092424  bmr_fast.lib
   f67966ff9533e31c57dc54f626ef2f07c35de7b2225d0ecf68528a043b4b00c4        128443  bmr_func.sdc
   6d5ac00847296300c6e7ef3f35573274c8c8378e72f400275ff1025b032952b6        128442  bmr_shift.sdc
   9395c26c8cbc97f28a98689799c38b655cfba44d282cb21bbcb580af7dc80b14       1075749  bmr_slow.lib
   1c09e3e3b04dcf50c4550228c61b0866f22ff347fce4f2b06e3d4b09a69e3997       1082011  bmr_typ.lib

A first run, before a change to one comment of the script, gave the same
checksums.

Clock tree paths of the Liberty views
-------------------------------------

The views of run o3 gave clk a maximum clock tree path of 1.426 ns at the
slow corner, where the clock check measures 2.0 to 2.2 ns. The script wrote
them on timing without any wire: the router's extraction does not reach
timing until its SPEF is written and read back, and the script only wrote
the SPEF. The clock port's net read no wire capacitance in such a session and
0.0123 pF once the SPEF was read back. The old script, run again on this
layout before the fix, gave 0.856 and 1.426 ns as in run o3 and a SPEF of
the same size as the fixed one, so only the Liberty views were wrong, in
every arc.

What the model counts was traced in a session by hand on the final database
(slow corner, mode func, propagated clocks, no port drivers), by measuring
the arrival at every register clock pin and comparing it with the clock
tree paths of the model written in the same session. A clock tree path is
taken midway between the early and late arrival of a pin, so the derates
cancel. The minimum runs over every clock pin, SRAM included, and the
maximum over the flops, at the input slew of the table's first entry (a
sharp edge, because no port driver is set).

.. list-table:: clk at the slow corner, midway between early and late (ns)
   :header-rows: 1

   * - Sinks
     - Earliest
     - Latest
   * - 8,619 flops
     - 1.915
     - 2.117
   * - 20 SRAM clock pins
     - 1.541
     - 1.598
   * - view, min and max clock tree path
     - 1.541
     - 2.117

With the port driver of the block's own constraints, the clock check of run
o3 gave 1.657 and 2.232 ns for the same sinks, 0.115 to 0.116 ns more.

The fix writes the SPEF and reads it back in the slow corner's session, and
the typical and fast sessions read that SPEF, so every view is timed on the
same wires. The constraints sessions read it before the mode's SDC, because
the SDC chooses each clock's reference register by its arrival. The
reference registers therefore changed: clk now counts from
``u_lag_array.g_lane[11].u_lane.sum_re[4]$_DFFE_PP_/CLK``, reg_clk from
``u_reg_port.u_ack_sync.meta$_DFF_PP0_/CLK`` and tck from
``u_tap.dr[14]$_DFFE_PP_/CLK``, where the views of run o3 named the
registers in the integration manual's Clocks section.

.. list-table:: Slow view before and after (ns)
   :header-rows: 1

   * - Figure
     - Without wires (as in run o3)
     - With the SPEF (run h1)
     - Block, flat timing
   * - clk clock tree path, min and max
     - 0.856, 1.426
     - 1.541, 2.117
     -
   * - reg_clk clock tree path, min and max
     - 0.246, 0.247
     - 0.276, 0.278
     -
   * - tck clock tree path, min and max (rising)
     - 0.710, 0.763
     - 0.850, 0.885
     -
   * - clock-to-output, stream outputs
     - 1.668 to 2.036
     - 2.646 to 4.125
     -
   * - worst input setup slack
     - +0.289
     - +0.493
     - +0.493
   * - worst input hold slack
     - +0.227
     - +0.114
     - +0.114
   * - worst output setup slack
     - +2.781
     - +1.414
     - +1.419
   * - worst output hold slack
     - -0.347
     - +0.479
     - +0.478

The first column is a view written the old way (extraction without reading
the SPEF back) on this layout, read by ``model.tcl`` against the flat timing
of this run. It was 1.36 ns
optimistic on output setup and showed a hold miss that the block does not
have.

Port drivers and corners
------------------------

``constraints/interface.sdc`` sets the driving cell only when
``::timing_model_view`` is not set, and ``flow/handoff.tcl`` sets it before
reading the SDC in every session. None of the four SDC views holds a
``set_driving_cell``. The load of 0.020 pF on every output stays in them,
and the Liberty views index their output arcs by load, so it is not built
into the arcs. The views' clock tree paths equal the arrivals without a
driver (above), and the views give the flat timing's input slacks to the
picosecond, which a driver inside the arcs would have shifted by its delay.

Each corner was written in a session of its own, and the clock-to-output of
the stream outputs (clk to cur_tready, ref_tready and out_*) falls from
slow to fast:

.. list-table:: Clock-to-output in the views (ns)
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
   * - slow
     - 2.646
     - 4.125
   * - typical
     - 1.708
     - 2.644
   * - fast
     - 1.177
     - 1.790

LEF
---

The router writes every obstruction over the bounding box. ``handoff_lef.py``
cut each of the 11 layers to the two rectangles of the L and left the SIZE
at the bounding box, because a LEF macro is a rectangle:

.. code-block:: text

   lef obstructions: 11 layers cut from the bounding box 2979.84 x 1863.54 to 2 rectangles: (0, 0) to (1788, 1863.54), (1788, 0) to (2979.84, 1024.38); 480 pin shapes on the outline

Read back in an empty chip with the platform's technology LEF:

.. code-block:: text

   macro bmr: class BLOCK, size 2979.84 x 1863.54 um
   u_bmr: FIRM at (200.00, 200.00) to (3179.84, 2063.54) um in a die of 3379.84 x 2263.54 um
   pins: 351, one line a shape in build/handoff/read/lef_pins.txt
     ground  TopMetal1     1 pins
     ground  TopMetal2     1 pins
     power   TopMetal1     1 pins
     power   TopMetal2     1 pins
     signal  Metal2       67 pins
     signal  Metal3      282 pins
   obstructions: 22 rectangles on 11 layers (GatPoly, LOCKED, LOCKED1, LOCKED2, Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2)
   notch (1788.00, 1024.38) to (2979.84, 1863.54) um of the block, (1988.00, 1224.38) to (3179.84, 2063.54) um of the chip: no obstruction on any layer

The LEF as the router wrote it failed the same reading with all 11
obstructions over the notch.

Netlist and SPEF
----------------

``bmr.v`` and ``bmr.spef`` with each mode's SDC view, in OpenSTA with the
platform's cell Liberty and the kit's SRAM Liberty. Every driver has
parasitics except the 564 tie cell outputs.

.. list-table:: Worst slack of the flat timing (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +0.338
     - +0.114
     - +1.801
     - +0.049
   * - capture
     - +14.167
     - +0.114
     - +14.565
     - +0.049
   * - shift
     - +14.167
     - +0.114
     - +14.565
     - +0.049
   * - bist
     - +0.338
     - +0.114
     - +1.801
     - +0.049

func at the typical corner read +1.355 ns setup and +0.090 ns hold. These
are not the sign-off's figures (+0.237 and +0.097 ns). The views hold the
nominal extraction, where the sign-off times the slow corner with 1.12 times
the wire capacitance, and they have no port drivers, so the inputs switch
with a sharp edge. The worst hold path at every corner starts at a current
stream input.

The views' port delays count from the reference registers, which arrive as
follows:

.. list-table:: Arrival at the reference registers, early and late (ns)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - clk
     - 1.893, 2.092
     - 1.243, 1.374
     - 0.862, 0.953
   * - reg_clk
     - 0.263, 0.291
     - 0.170, 0.188
     - 0.117, 0.130
   * - tck
     - 0.823, 0.910
     - 0.532, 0.588
     - 0.367, 0.405

Liberty views against the block
-------------------------------

Each corner's Liberty view was read in OpenSTA under a top that puts every
pin on a port, with ``bmr_func.sdc`` and propagated clocks. Its port delays
were moved by the reference register's arrival of the table above (input
delays later, output delays earlier, by the late arrival for max delays and
the early one for min delays), and the derates were kept. The worst slacks
from every input and to every output agree with the flat timing within
0.005 ns at each corner (``compare.log``, abridged):

.. list-table:: Worst port slack, flat timing against the view (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - input setup
     - +0.493, +0.493
     - +1.355, +1.355
     - +1.801, +1.802
   * - input hold
     - +0.114, +0.114
     - +0.090, +0.091
     - +0.049, +0.048
   * - output setup
     - +1.419, +1.414
     - +1.988, +1.988
     - +2.217, +2.217
   * - output hold
     - +0.478, +0.479
     - +0.280, +0.280
     - +0.169, +0.169
   * - register port inputs, setup
     - +5.422, +7.338
     - +5.731, +6.975
     - +5.904, +6.773
   * - reset inputs, setup
     - +2.495, +4.370
     - +2.737, +3.960
     - +2.873, +3.730

The register port inputs and the resets are the exceptions. Their bounds
ignore clock latency in the block, and an arc of the view holds the clock
insertion, so the view is optimistic by about the insertion delay there
(1.9 ns at the slow corner). Every other interface agrees within 0.005 ns.

Two ways of reading the views were seen to give other figures. With the
derates left out, output setup read +1.602 ns at the slow corner, because
the views' clock-to-output arcs are written without derates and their
checks with them. With ideal clocks, OpenSTA takes the clock tree path out
of every arc, since it expects an ideal latency to reach the block's
internal registers. Without derates, the clock-to-output of out_tvalid read
1.048 ns with an ideal clock and 3.165 ns with a propagated one.

Bad inputs
----------

Each script failed once on a bad copy of the views (scripts README): the
SPEF cut at 100 MB, the slow Liberty cut at 500 kB, the LEF as the router
writes it and missing, the fast model figures replaced by the slow ones, a
LEF cut twice, and the manifest with a view missing, empty or beside a log.

Not read, and open
------------------

- The GDS and the database were not read; the manifest only checksums them.
  The database is the router's own and is read by nothing else.
- The Liberty views are of mode func only. scan_en and test_mode have no
  arcs in them. capture and shift are read from the netlist and SPEF only.
- The views leave out the exceptions with ``-through`` or ``-to``, as the
  router warns, and the crossing bounds are not in them. The register port
  and reset inputs read optimistic by the insertion delay (above).
- The netlist was read at the typical corner in func only.
- The views of run o3 named other reference registers than these, and the
  integration manual's Clocks section still names those and cites the
  1.426 ns.
- The tree of the manifest was not clean: the scripts of this record were
  not committed when the views were written.
