// -----------------------------------------------------------------------------
// sweep_early.f : core reset run, its reset sweep one pass early
// -----------------------------------------------------------------------------
// Every pulse of the test-mode reset sweep then lands in the last pass of a
// search, before any macroblock's results drain.
+test=core_reset
+sweep_shift=68
