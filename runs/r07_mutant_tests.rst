===========================================================
R07 Tests for the surviving mutants, and the final sign-off
===========================================================

The mutation runs of R05 and R06 left six mutants that survived within the
bars. Each got a new stimulus part from the reference model, with asserts
in the generator that the targeted event happens, and each was shown to
fail its part on a copy of the RTL with the mutation made by hand, in
Verilator and in the four-state simulator. The design passes every case in
both.

The kills are listed in the following table. Cycles are those of the bench
run that holds the part.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Part, bench run
     - First mismatch on the hand-made copy
   * - ``lms_engine.sv`` line 298, ``!difference[19]`` stuck at 0 (positive
       integrator overflow)
     - ``saturation``, run ``saturation``
     - cycle 2,419, ``bc_out_coef``
   * - ``ring_side.sv`` line 182, ``access_release`` stuck at 0
     - ``release_window``, run ``release_window``
     - cycle 3,755, ``bc_out_valid``
   * - ``tile_gradient.sv`` line 117, negative accumulator clamp
     - ``accumulators``, run ``saturation``
     - cycle 6,168, ``bc_out_coef``
   * - ``tile_gradient.sv`` line 105, reset term of the accumulator gate's
       enable
     - ``accumulators``, run ``saturation``
     - cycle 6,386, ``bc_out_coef``
   * - ``ring_side.sv`` line 133, ``set_ack_sync`` stuck at 1 in the
       settings release
     - ``accumulators``, run ``saturation``
     - cycle 5,212, ``bc_out_coef``
   * - ``ring_side.sv`` line 128, ring reset of ``set_req`` and
       ``set_release`` removed together
     - ``request_reset``, run ``release_window``
     - cycle 4,859, ``bc_out_valid``

The first whole run with the parts as four cases of their own failed the
``design`` check: the slice may have at most twelve bench runs, and it had
fourteen. The parts now share two runs, each second part starting from
both resets after the first is padded to a whole number of 45 core cycles,
so that core and ring edges keep their phase. The hand-made mutants fail
the joined runs at their parts' cycles, offset by the padding.

``make signoff`` from a clean checkout of commit ``60b565c`` then rebuilt
both levels to GDS, with DEFs equal to those of R06, and ended in SIGNOFF
PASS for ``eq_tile`` and ``shamal_eq``, followed by every own check. All
layout and timing figures are those of R06. Coverage of the top rose to
100% of lines and 99.1% of branches, and the bench caught 100% of the
drawn mutants over all modules and 95% in control logic.

One mutant survives: ``ring_rst`` stuck at 0 as the condition of the ring
reset in the logic of ``u_ring_side.set_release`` alone (line 128). It is
equivalent at every output. The synchronized ring reset is high for at
least two ring edges, because ``ring_rst`` follows the reset synchronizer
through two more flops. The first of them clears the acknowledge
synchronizer, so at the second ``set_release && !set_ack_sync`` clears
``set_release`` with or without its reset term. While the reset is high,
the ring register, the held settings, ``set_pending`` and ``set_req`` are
reset by their own terms, so nothing reads ``set_release`` before both
versions agree. The hand-made copy above also removed the reset of
``set_req``, which is what ``request_reset`` kills.
