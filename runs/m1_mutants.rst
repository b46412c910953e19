Run m1: mutants at 12 lanes
===========================

The sign-off's mutant check drew 30 mutants over all modules and 20 in
control logic from the RTL at 12 lanes. The benches catch 26 of the 30 and
the control bar passes. The survivors are the same in every run:

.. code-block:: text

   survivor 5 (all): rtl/lag_array.sv:38: bit 3 of '-LAG_MIN - int'(pass_index) * LANES' stuck at 0
   survivor 14 (all): rtl/sram_sp.sv:52: u_slot_mem.u_slot2_cur_odd.dout[1] stuck at 1
   survivor 15 (all): rtl/sram_tp.sv:72: u_phase_hist.u_hist0_even.a_read_pending stuck at 1
   survivor 29 (all): rtl/slot_mem.sv:375: u_slot_mem.out_ref_pending[1] stuck at 1
   survivor 100 (control): rtl/sram_sp.sv:45: 'bist_men & bist_ren' stuck at 1
   survivor 103 (control): rtl/sram_tp.sv:72: u_phase_hist.u_hist1_odd.b_read_pending is never reset

By reading the RTL none of them changes a port. Mutant 5 alters the lead of
a pass that follows the last one, whose bit 3 is already 0 at 12 lanes.
Mutants 14 and 29 change read-data registers only in cycles whose value no
client samples. Mutants 15 and 100 load a read register on every cycle while
the macro holds its output between reads. Mutant 103 removes the reset of a
flag that the first read sets. The sign-off's proof gives up on them at this
size, so they count as survivors.

A sixth, mutant 22 (``u_phase_hist.target`` never reset), is set aside by
the sign-off's own rule when its bounded proof finishes within its CPU limit,
and survives when it does not. With the simulations of the check running on
every core the proof ran out of time twice (25 of 30 caught), and with four
simulations at a time it finished (26 of 30). CI therefore runs the check
with four jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - Caught (all)
     - Control
     - Verdict
   * - before the rounding-sensitive histogram pairs
     - all cores
     - 24 of 30
     - passed
     - fail
   * - with them
     - all cores
     - 25 of 30
     - passed
     - fail
   * - with them
     - 4
     - 26 of 30
     - passed
     - pass
