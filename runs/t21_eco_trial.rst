Trial t1: the release 2.1 mapping on the 2.0 base
=================================================

Trial t1 is the first run of the release 2.1 ECO, made on 2026-12-24 from
21:40 UTC in the working checkout, before the mapping and the goals of the
frozen check were fixed. The base was rebuilt first (run b1): `make base` in
a work tree of commit c6f7e23, THREADS 4, 9 minutes from synthesis to the
GDS, final DEF ``a002025a3854ba33...`` as in run f10.

The change list (eco/output_held.txt) puts 14 spare cells of clusters
spare_00 (beside the egress unit), spare_11 (between the egress unit and the
register port) and spare_47 (beside the TAP) into use. The flag is
spare_00_sdfrbp_1_a1, whose D comes from a NAND2 of the egress unit's
buffered load enable (net13436, the inverse of held while out_tvalid is
high) and an OAI21 of the clear term. The ERROR and VERSION read bits take
an AOI21 or NOR2 and an inverter after the old root gates, and the IDCODE
capture of bits 28 to 30 takes a mux, two NOR2 and two inverters beside the
TAP. The router session connected the spares and routed the 34 nets whose
pins changed in 75 seconds with 0 violations of its own beyond the 67 at the
notch that the base also has, and 0 antenna violations.

Timing
------

The sign-off's slack check (``--only slack``, 15 minutes) on the trial:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run f10)
     - Trial t1
   * - worst setup, func and bist, slow corner
     - +0.318 ns
     - +0.318 ns (0.31765)
   * - worst hold, fast corner
     - +0.092 ns
     - +0.092 ns (0.091679)
   * - hold of the flag's D, every mode, fast corner
     - (tied)
     - +0.219 ns, from out_tready
   * - setup of the flag's D, func, fast corner
     - (tied)
     - +2.716 ns

The endpoint comparison (scripts/endpoint_loss.py, the flow's timer on
extracted wires, base and trial) found every 2.0 endpoint timed in the trial.
The largest loss of a 2.0 endpoint is 0.454 ns of setup at
u_tap.dr[29]/D, which had 49.1 ns. Among endpoints with less than 1 ns of
slack in the base, the largest setup loss is 0.039 ns at u_egress.free[3]/D
(net13436 carries one more load), and the largest hold loss 0.109 ns at
u_reg_port.rdata_hold[2]/D (+0.434 to +0.325 ns).

Frozen figures and goals
------------------------

The frozen check of the trial counted 0 cells added, removed, moved or
resized and 35 nets rerouted: the 34 nets whose pins changed (13 new nets,
the tie nets of the spares used, and the 2.0 nets that gained or lost a
pin) and u_reg_port._107_, a held net whose wire the router patched at one
pin access beside u_reg_port._304_. The goal on nets_rerouted was set from
this count to 40, five more for such patches. The wire check found 7 TAP
nets with hops of 3.8 to 24.4 um into the 30 um strip under current macro 1,
where the TAP's registers dr[28] to dr[30] lie, and no wire in the lane band.
