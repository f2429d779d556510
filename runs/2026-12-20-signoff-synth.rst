Sign-off of the synthesized netlist, 2026-12-20
===============================================

``signoff run signoff/mtp.toml --only size,gatesim,rtl,structure,crossings
-j 4`` ran on the synthesized netlist of commit 5dcfe82 (placement run 3's
synthesis), before any database after placement existed. It was run to see
early whether the netlist that synthesis makes from this RTL is sound.

========== ======== =====================================================
Check      Verdict  Tool's line
========== ======== =====================================================
size       PASS     1.0042e+05 cells (at most 1.5e+05), buffers and ties
                    aside; 100000 planned
gatesim    ERROR    12 of 13 items passed: every bench run passes on the
                    synthesized netlist from seed1, seed2, seed3 and all
                    ones; the final netlist's item could not run
rtl        ERROR    files.odb: there is no file build/flow/6_final.odb
structure  ERROR    the same
crossings  ERROR    the same
========== ======== =====================================================

The errors are the checks that need the final database, which no run has
made yet. They are not passes, and they are run again on the routed design.
The size figure counts 100,420 cells without buffers and ties, against the
109,635 cells of the synthesis statistics.
