Early sign-off 1: the repaired placement
========================================

``make early`` ran ``signoff run signoff/tte.toml --early`` on build/tte/3_place.odb of placement 3
with both mode files. It judged the lock, the taps, the constraints and the exceptions in every
mode and corner with ideal clocks, and ended in SIGNOFF PARTIAL after 2 min 54 s on 7 cores::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 14 s
    PASS  constrained  19 of 19 items passed, 172 s
    PASS  exceptions   3 of 3 items passed, 172 s
    PASS  sdc          28 of 28 items passed, 173 s
    figures: timed_endpoints=90243 exceptions=16 excepted_endpoints=1740 max_delays_ns=0.9 multicycles=-1
    SIGNOFF PARTIAL tte (not signed off): 5 passed

No item failed. Two notes remain open for the project. The resets are timed by their
set_max_delay alone, with no port budget, which is intended. The lane window's multicycle paths
(constraints/tte.sdc, lines 54 and 56) are not proved by the tool, so the lane report after the
clock tree has to show that data and tx_lclk leave on the same edge.

CI runs the same command on 3_2_legalized.odb, before the setup repair. That database has the
same cells apart from repair buffers and resized gates, so the outcome is expected to match, but
only the run on 3_place.odb is recorded here.
