CI 1: the test command on commit 69459e7
========================================

``.ci/run`` ran in a fresh clone with an empty HOME and passed in about 23 minutes on 8 threads.
The sign-off part gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        21 of 21 items passed, 41 s
    PASS  mutants      2 of 2 items passed, 252 s

Synthesis gave 135,265 cells with 22,022 flops (9.7% SLVT), so the floorplan set a core of
260.01 x 173.34 um at 52.9% utilization. The floorplan and scan check passed 95 of 95 items on
the legalized database and failed its faulty case on every fault it plants. The early sign-off
run on the legalized database ended PARTIAL with lock, placement, exceptions, constrained and
sdc passing. CI stops before setup repair, so this run gives no slack figure.
