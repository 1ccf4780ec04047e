.. ============================================================================
.. mutants.rst: mutant survivors and the tests that answer them
.. ============================================================================

=======================================
Mutant survivors
=======================================

1. Top level
============

The sign-off command's mutant check was run on ``vsu_top`` with
``--only mutants,coverage``. The first run caught 28 of 30 mutants over all
modules and 16 of 20 in control logic, so six survived. Two of them were
answered by new checks in the ``apb_reset`` run. The run after that change
reads as follows.

==============================  ===========  ============
Item                            First run    After
==============================  ===========  ============
All modules                     28 of 30     28 of 30
Control logic                   16 of 20     18 of 20
Coverage (lines, branches)      passed       100%, 100%
==============================  ===========  ============

The survivors and what became of them are listed below. Each mutant was also
applied by hand to a copy of the RTL and run through all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Mutant
     - Result
     - Reason
   * - ``u_sensor_if.u_apb_reset_sync`` output stuck at 0
     - Caught
     - ``apb_reset`` now holds the code steady through two APB resets and
       expects TEMP valid with that code after each.
   * - ``u_apb`` main-reset synchronizer output stuck at 0 (now
       ``u_ctrl_stale_sync``)
     - Caught
     - ``apb_reset`` sets EN to 0 before two main resets and checks that the
       code holds after each.
   * - ``vsu_lane_temps``: bit 105 of ``slot_data[p] | entry[e]`` stuck at 0
     - Not observable
     - ``group_base`` is one-hot from the lane reset on and only rotates, so
       for each slot at most one entry passes the select. The A input of
       every OR of the chain is 0 whenever its output is used.
   * - ``vsu_sensor_if``: ``!temp_send`` stuck at 0 in the resend term
     - Not observable
     - It drops a resend after a main reset only while a handshake is in
       flight, and that handshake delivers the same word. A changed code is
       sent by another term. TEMP takes the same values.
   * - ``vsu_crossbar``: ``column_write`` set during reset
     - Not observable
     - The extra writes land at edges R+2 to R+8. A store accepted after the
       reset writes every row it reads before the row is read, and the data
       of disabled bytes is not specified.
   * - ``vsu_lane_zip1``: ``hold_load`` stuck at 1
     - Not observable
     - The hold word is read only in the cycle of a split pair's second read,
       which always follows the first at once, so the extra loads are never
       read.

The four unobservable mutants stay as survivors. They are within the
sign-off bars.

2. Lane
=======

The lane's configuration runs the same testbench, with the lane tested where
it stands. After the lane's select paths were registered (run 04), its mutant
check caught 30 of 30 mutants over all modules and 17 of 20 in control logic.
None of the three survivors changes an output that the top passes on after a
reset, so no test can catch them. They stay as survivors.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Mutant
     - Result
     - Reason
   * - ``vsu_lane_read_seq``: ``group_first`` inverted in the stall term
     - Not observable
     - The term ``free_count < group_size`` is never true after a reset.
       At most 8 of the 12 temporaries are ever taken, because a group is
       freed at its first chunk. A lane simulation of all twelve runs saw a
       lowest free count of 4 against a largest group of 4. The proof found
       its difference only from an all-zero state without reset.
   * - ``vsu_lane_read_seq``: ``!unit`` stuck at 1 in ``read_pair``
     - Not observable
     - A unit-stride read also writes a temporary that no waiting group
       uses. Every later group writes that entry before it emits it. The
       other difference is ``chk_data`` while ``chk_valid`` is low, which the
       top never stores.
   * - ``vsu_lane_emit_control``: ``head_next`` reloaded during emission
     - Not observable
     - During emission the head copy equals the queue head, which the RTL's
       own assertion checks in every run, so the state never diverges.

The first survivor is caught by ``make bench-temps4``, which builds the four
lanes with four temporaries each. With ``group_first`` inverted the 8-field
stream of ``field_streams`` stops (block not idle after 4000 cycles), and with
the whole term held at 0 the first 4-field store gives wrong bytes. The
sign-off command's mutant check simulates the lanes as built, so it still
counts the mutant as a survivor.

3. Top with the sticky droop bit
================================

The mutant check of ``vsu_top_eco`` draws its mutants from the patched RTL
and runs them against the patched testbench. In run 11 it caught 30 of 30
over all modules and 19 of 20 in control logic. The one survivor is the
crossbar's ``column_write`` set during reset, which section 1 lists as not
observable. None of the 50 drawn mutants fell in the new logic of
``vsu_sensor_if`` or ``vsu_apb_regs``.

The new tests were also run by hand against copies of the patched RTL with
one fault each, listed below. Each copy fails the run ``droop_sticky``.

=============================================================  ============================
Fault                                                          Test that fails
=============================================================  ============================
A clear is never taken (``clear_take`` held at 0)              ``sticky_clear_pairs``
A clear wins over a droop in the same cycle                    ``sticky_set_wins``
A droop wins over the APB reset                                ``sticky_reset_sweep``
A held clear and a new clearing write cancel each other        ``sticky_clear_four``
=============================================================  ============================
