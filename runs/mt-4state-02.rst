mt-4state-02: the memory test unit bench in four states on release 1.2's RTL
============================================================================

The memory test unit bench's four-state run had not been repeated after the fixes of commit 7fb1ea2. It ran
again on release 1.2's RTL and bench (commit 3eeb7b2, whose rtl/ and tests/unit/memtest/ equal c417fcc's) with
``make -C tests/unit/memtest four-state SIM_RUN="<the simulator> sim --threads 4"``, the command that the tools
make include gives. All nineteen cases end on TEST PASS, in 26 s with compilation:

::

   ok     four-state pass: TEST PASS pass (1 tests) (1373 ms)
   ok     four-state single: TEST PASS single (5 tests) (2968 ms)
   ok     four-state stuck_at_0: TEST PASS stuck_at_0 (1 tests) (990 ms)
   ok     four-state stuck_at_1: TEST PASS stuck_at_1 (1 tests) (941 ms)
   ok     four-state transition_up: TEST PASS transition_up (1 tests) (1213 ms)
   ok     four-state transition_down: TEST PASS transition_down (1 tests) (800 ms)
   ok     four-state alias_write: TEST PASS alias_write (1 tests) (964 ms)
   ok     four-state alias_decode: TEST PASS alias_decode (1 tests) (850 ms)
   ok     four-state coupling_invert: TEST PASS coupling_invert (1 tests) (1048 ms)
   ok     four-state coupling_force: TEST PASS coupling_force (1 tests) (1244 ms)
   ok     four-state mask_dead: TEST PASS mask_dead (1 tests) (903 ms)
   ok     four-state mask_stuck: TEST PASS mask_stuck (1 tests) (1432 ms)
   ok     four-state two_faults: TEST PASS two_faults (1 tests) (937 ms)
   ok     four-state inject: TEST PASS inject (1 tests) (816 ms)
   ok     four-state run_time: TEST PASS run_time (1 tests) (2000 ms)
   ok     four-state shift: TEST PASS shift (2 tests) (2002 ms)
   ok     four-state shift_start: TEST PASS shift_start (9 tests) (1045 ms)
   ok     four-state test_mode: TEST PASS test_mode (3 tests) (1333 ms)
   ok     four-state abort: TEST PASS abort (3 tests) (1978 ms)

The thirteen runs with the fault left out were not repeated in four states; they run in Verilator in
``make unit-tests`` and in CI, where each still ends on TEST FAIL.
