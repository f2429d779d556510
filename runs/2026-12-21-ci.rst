CI time, 2026-12-21
===================

``make ci`` took 36 minutes on a clean clone of 99d06a8, alone on the
machine, against the 20 aimed at. Its critical chain was synthesis (10
minutes), the flow through global placement (22) and the early sign-off
(4). The function checks already ran beside that chain, so the chain alone
set the time. Of the 22 minutes of the flow, about 7 went to the supply,
constraint and macro checks inside the power-grid and global-placement
stages, and synthesis also wrote the platform's database of the netlist,
which no later stage reads.

Fix
---

The checks moved out of the stages into stages of their own,
``2_3_pdn_checks`` and ``3_2_global_place_checks``, which read the saved
databases (``make check-pdn``, ``make check-global-place``). ``make ci``
starts the power grid's checks beside scan swap and global placement, and
those of global placement beside the early sign-off and the floorplan
check. Detailed placement waits for both, so ``make place`` and everything
after it still runs every check. Synthesis now asks the platform only for
Yosys's netlist. The stage databases came out the same byte for byte, and
``make check-pdn`` fails on a grid with a strap removed.

Result
------

``make ci`` on a clean clone of ec473d4 (``env -u HOME bash .ci/run``, 8
threads) passed in 16 minutes 29 seconds, beside back-end run 6, which ran
from synthesis to the clock tree on 8 threads over the same minutes::

    == make synth, at 0 min
    == make build/flow/2_3_pdn.stamp, at 6 min
    == make check-pdn, at 7 min in the background
    == make build/flow/3_2_global_place.stamp, at 7 min
    == make check-global-place, at 13 min in the background
    == make early, at 13 min
    ci: 9 passed, 0 failed
    CI took 16 minutes

======================  ==================  ==================
Step                    99d06a8 (minutes)   ec473d4 (minutes)
======================  ==================  ==================
Synthesis               10                  6
Floorplan to PDN        part of 22          1
Scan swap to GPL        part of 22          6
Early sign-off          4                   3.5
Whole run               36                  16.5
======================  ==================  ==================

``make ci`` on a clean clone of e11aedd, which adds the mutant 23 proof to
the function checks, passed in 12 minutes 49 seconds (``ci: 9 passed, 0
failed``), beside the second ``make signoff`` of back-end run 6 (the views,
the scan simulations and a ``signoff`` run at 8 threads).

The machine was replaced between the first two rehearsals, and the new one runs
synthesis in 4.5 minutes alone against 9 before, so the gain cannot be
split between the change and the machine. The critical chain is now
synthesis, global placement and whichever of the early sign-off and the
global placement checks ends last.

``make ci`` on a clean clone of 3bc2ff9, with the calibrated views scripts
and the new shift constraints, passed in 14 minutes 52 seconds at 8 threads
(``ci: 9 passed, 0 failed``, peak 3.1 GB), beside a ``make signoff`` and
two drc runs of 4 threads each.

``make ci`` on a clean clone of c1dbd7f, which places the pins from the pin
map and leaves out the first global placement pass, passed in 10 minutes 40
seconds (``ci: 9 passed, 0 failed``), beside back-end run 7 at 8 threads.

``make ci`` on a clean clone of e848174, which adds the three RTL clock
gates and the clock-tree scripts of release 1.1, passed in 10 minutes 22
seconds (``ci: 9 passed, 0 failed``) at 8 threads.

``make ci`` on a clean clone of fb97daf, whose global placement is
timing-driven, passed in 59 minutes (``ci: 9 passed, 0 failed``) at 8
threads, beside the release run's placement and clock tree. Each of the
placer's two net reweights repairs the whole netlist on one thread for about
25 minutes, which is now most of the critical chain.
