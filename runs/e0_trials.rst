Trials e0a to e0i: the ECO of release 1.1 on the routed 1.0 database
=====================================================================

Each trial ran the ECO script on the final database of release 1.0 (layout
r7, final DEF checksum c1d82825f3a4), rebuilt by ``make final`` at commit
0ec8c36, with four threads. Trials e0a to e0c used the patch with two check
stages, e0d to e0i the patch with the third check stage of the design
review's row E5. The sign-off's figures come from ``signoff run
signoff/bmr_eco1.toml --only slack,frozen`` on each trial's final DEF, GDS
and netlist. The figures of e0a to e0c are the repair's own or those of the
stage timing report, because no sign-off ran on them.

The changed logic came out the same in every trial with the third stage:
351 (two stages) and 355 (three stages) changed pins in the synthesized
netlists, 20 new registers, 1,055 cells of the new netlist behind them
(synthesis buffers left out from e0c on), and 627 cells of the 1.0 database
removed, repair buffers included.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (ns)
     - Hold (ns)
     - Frozen figures
   * - e0a
     - two check stages; each new gate at the old cell with the most
       registers in common
     - not reached
     - not reached
     - 153 new cells in a box of 60 by 45 um; detailed routing still had
       20 to 30 violations after 15 iterations and was stopped
   * - e0b
     - gates with no close match spread over the old sites of the unit
       that they work for, buffers and inverters at their loads
     - -2.559 (stage report): ``expect_one[1]`` to ``failed`` through
       copied synthesis buffers and the whole compare tree
     - not read
     - routed with the 67 notch markers of 1.0 only
   * - e0c
     - the synthesis buffers left out, so that the repair buffers the new
       nets where they lie
     - -5.5 (repair's own)
     - not read
     - not read
   * - e0d
     - third check stage beside each macro, on a branch of the engine's
       clock (a buffer on the nearest leaf and a tree below it)
     - +0.063, a reset of a check stage through a long chain
     - -0.023, one read register into ``mismatch_held[3]``; the repair read
       +0.106
     - 1,851 added, 627 removed, 0 resized, 0 moved, 4,551 nets rerouted
   * - e0e
     - reset of new flops from the nearest pin with the same reset, hold
       margin 0.15
     - -0.165, ``expect_odd[1]``, which had gone onto the branch, into
       ``mismatch_held[5]``
     - +0.024
     - not read
   * - e0f
     - each gate at the free old site of its unit nearest to the registers
       that it reads, two a site; the engine's new flops on their own leaf
     - -0.038 in mode bist only, an old path of the lane band
     - -0.029, three check stages
     - 1,933 added, 627 removed, 0 moved, 4,489 nets rerouted; frozen
       check passed with the except list
   * - e0g
     - the other nets held during routing, the sign-off's derates in the
       repair, hold margin 0.1, branch only for stages over 500 um from
       the engine's tree
     - +0.005
     - -0.107, two check stages on the branch; read on SPEF wires at the
       fast corner +0.086
     - 1,729 added, 627 removed, 0 moved, 4,239 nets rerouted
   * - e0h
     - a delay cell before each D pin of a new register with less than
       0.3 ns of hold read on SPEF wires at the fast corner (9 inserted)
     - +0.005, the old lane-band path of e0f
     - +0.065
     - 1,738 added, 627 removed, 0 moved, 4,251 nets rerouted; the goals
       were set from these figures
   * - e0i
     - new flops only on leaves with room under the fanout limit of 8, a
       branch from the nearest net of the tree with room (the full
       sign-off of e0h found three leaves of the engine at 10 and 12)
     - +0.030
     - +0.085
     - 1,765 added, 627 removed, 0 moved, 4,210 nets rerouted; frozen,
       electrical and slack checks passed; this is run e1

What was found
--------------

Placing each new gate where the old gate with most registers in common
stood piled the expected-word buffers and many first-level gates of one
macro onto a few sites (e0a), and the router could not clear the pile.
Spreading over the unit's sites in turn (e0b) routed, but it ignored the
tree's own order, so neighbouring levels of one tree sat far apart, with
200 fF nets between them (e0e). Taking the free site nearest to the read
registers that a gate reads (e0f) keeps each tree beside its macro's read
registers, as row E1 of the design review asks.

With two check stages the compare of a whole word took the expected word
from the engine and the result back across the die in one cycle, and no
repair closed it (e0b, e0c). The third stage (row E5) closed setup from
e0d on, with over a nanosecond to spare at every check stage.

The check stages stand beside macros up to 1.5 mm from the engine, so some
of them get their clock from a branch with up to 0.8 ns of insertion of its
own. The repair on extracted wires saw hold there 0.13 ns better than the
sign-off did (e0d). A session that timed the same wires from a SPEF, which
carries their delay, still saw it 0.19 ns better (e0g), and one without the
SPEF put the branch's clock 0.68 ns early. From
e0h the hold of every new register is read again on SPEF wires at the fast
corner and padded. The first full sign-off of e0h then failed the fanout
limit of 8 on three leaves of the engine's tree, where new flops had joined
full leaves, and from e0i a new flop takes only a leaf with room.

When the router was free to take up the nets around the new ones (e0f), an
old path of the lane band lost its margin in mode bist. Holding every
untouched net during the incremental routing (e0g) kept their wires as they
were. The same path then passed, at +0.005 ns in e0h and +0.030 ns in e0i,
against at least +0.237 ns in release 1.0. Its wires are those of 1.0, and
its first nets carry up to 22 fF more, the coupling of the new wires beside
them.
