Mutant survivors, 2026-12-21
============================

The mutants check passes its bars, with mutants 6, 23 and 95 surviving the
testbench. This record gives what was tried against 23 and 95. The run was
``signoff run signoff/mtp.toml --only lock,design,bench,mutants``, on the
working tree with the new reset check below::

    PASS  mutants      2 of 2 items passed, 937 s
      note: survivor 6 (all): rtl/config_crossing.sv:31 ... cfg_vertex_limit[5] stuck at 1
      note: survivor 23 (all): rtl/cluster_packer.sv:634: u_cluster_packer.index_complete stuck at 1 ...
      note: survivor 95 (control): rtl/block_gather.sv:338: 'current_valid || record_valid' stuck at 1 ...

Mutant 95
---------

The mutant makes the block gather read its rows one cycle early. It does
not change the cycle in which ``s_axis_tready`` first rises after a reset:
over five resets the rise came 54, 39, 34, 38 and 73 cycles after
``rst_n`` with and without it, both in a source copy with the mutant and in
``signoff``'s mutated netlist (``+signoff_mutant=95``). What it changes at
the ports is the cycle of single refused input beats during the first
level-5 triangle after the input has been idle (beat 648 of the workload,
the first triangle of case ``reset``). The output beats and their cycles are
the same. The specification gives no cycle for such a refusal, so no bench
check can hold it. The lane-group latency that it also moves is internal;
the latency check (``make check-latency``) holds it, and the bench cannot
reach inside the design.

The bench now times the first rise of ``s_axis_tready`` after every core
reset against the interface description's 17 ``cfg_clk`` cycles (68 ns) from
the later reset pin to a valid configuration, plus one ``clk`` cycle. It
measured 30.5 to 48.7 ns over 18 resets and failed in a copy whose bound was
cut to 30 ns. It does not catch mutant 95.

Mutant 23
---------

The mutant is not the assignment of ``index_complete`` but its use in the
clear of the index rows (line 634,
``index_next_row[row] && index_complete``). Every advancing cycle then
clears the row after the start row, while the tail pointer, the row
addresses, the dirty flag and the stall estimate still see the real
completion. With a complete row the two agree. Without one, the packer
leaves that row alone and the mutant clears it. The cleared row is always
the row after the new tail, so it is free unless the ring is full after the
edge. The mutant therefore changes a row that is later written exactly when
an advancing cycle without a completed row leaves three complete rows
waiting and its oldest row is not written in that cycle. In the packer's
own signals this is::

    advance && !index_complete && index_start + 1 == index_head + index_pop

A free row that the mutant clears is cleared again when it is taken into
use, except when an end-of-batch marker flushes the part-filled row and the
tail moves into it. It then stays the tail, not dirty, and the next lane
group opens a cluster and clears it. The proof covers that case too.

The check is in tests/formal (``bash tests/formal/run.sh``, with
``FORMAL_BUILD`` naming a scratch folder, build/formal by default). It
proves that the condition above never holds, and then proves a miter of the
packer against the mutant under that condition: every index row write
(``index_ram0_we`` or ``index_ram1_we`` high and no header) carries the same
triangles. Both are proofs by k-induction (SymbiYosys with Yices), on
rtl/cluster_packer.sv alone with its inputs free except for the assumptions
below.

=========================  ==================================================================
Assumption                 Reason
=========================  ==================================================================
``scan_en`` low            function mode, in which the clock gates follow ``advance``
``advance``                the top level's stall register: set in reset, else the inverse of
                           the last ``stall_request``
reset length               reset in the first two cycles, and every reset held two cycles,
                           as the reset synchronizer's stretch holds ``core_reset`` at least
                           that long, so ``advance`` is high in its last cycle
whole units                lane groups 0 to G - 1 in order, with gaps, ``issue_first`` only
                           on group 0, and G of 1, 2, 4 or 12 for Nb of 1, 2, 4 or 8, as the
                           block gather sends them (specification, Lanes)
end-of-batch markers       only between units, because units never split (specification,
                           Clusters)
``triangle_valid``         for group g a prefix of min(8, T - 8g) slots, because the triangle
                           assembler places triangles 8g to 8g + 7 of the unit and
                           T = Nb^2 - n * Nb/2 (specification, Crack fixing)
=========================  ==================================================================

The limits, the survivors, the lane vertices, the triangle slots and the
streamer's inputs are free in every cycle. Two things are abstracted. The
script that makes the copies clocks the six stage-clock blocks on ``clk``
with ``advance || scan_en`` as their enable, which is the next state that
the integrated clock gate gives, and the gate becomes a black box. The
mutant's rows are kept beside the packer's own in one copy, with their
write-port read, instead of in a second packer. This is sound because the
index rows are read only by the write port, which the script checks, so
every other register of the mutant is the packer's. A first miter with
two whole copies was stopped undecided after about 8 minutes. No SRAM is in
the model, and no data is cut.

The induction needed these invariants, which the proofs also prove: the
one-hot row pointers match the counters, every item in flight that closes a
cluster also opens one and has a one-hot rotation, a lane group after an
end-of-batch marker opens a cluster, the gather's unit state matches the
slot-offset loop, and every waiting row, part-filled row and header belongs
to the packer's bank or the allocation bank with the older rows first. The
miter adds that the waiting rows, and the tail row unless the next group
clears it, are equal in the packer and the mutant.

The run on the working tree gave::

    cover: PASS in 4 s, expected PASS
    condition: PASS in 4 s, expected PASS
      [packer_miter_condition] summary: successful proof by k-induction.
    miter: PASS in 32 s, expected PASS
      [packer_miter_miter] summary: successful proof by k-induction.
    weak: FAIL in 4 s, expected FAIL
      [packer_miter_weak] summary:   failed assertion packer_miter.condition_never at packer_miter.sv:399.7-399.50 step 11
    weak_miter: FAIL in 50 s, expected FAIL
      [packer_miter_weak_miter] summary:   failed assertion packer_miter.same_index_writes at packer_miter.sv:376.7-377.105 step 12
    PASS mutant 23 proof

in 1 min 34 s, with at most two solver processes at a time. The cover task,
run first, reaches two rows waiting in an advancing cycle, rows waiting for
the bank swap, a header write with rows waiting, a close that flushes and
completes a row, and an end-of-batch flush, so the assumptions do not rule
those cases out. The induction closed within 4 steps for the condition and 3
for the miter, at a depth of 12.

The weak tasks run the same proofs on a copy without the bank-draining stall
(``stall_bank_case`` held at 0). Its counterexample opens a level-3 cluster
in the other bank while the streamer still drains and takes two more
complete index rows of that bank. It then advances an empty slot with three
rows waiting for the swap, so the mutant clears the oldest, and after the
swap that row's write differs. The whole script also failed on a scratch
copy of the RTL with ``bank_draining`` held at 0 (``condition: FAIL``, exit 1).
During development, ABC's PDR engine proved the same condition with the same
assumptions and without the invariants in 701 s.

======================================  =================================  ===========================
Item                                    Before                             After
======================================  =================================  ===========================
distinguishing condition                argued from the RTL                proved never to hold
index row writes, packer and mutant     not compared                       proved equal
signoff mutants verdict for 23          survivor                           survivor (not run again)
======================================  =================================  ===========================

Mutant 23 changes no index RAM write for any input that meets the
assumptions, so no bench case can catch it, and none was added. The proof
does not compare the index RAM data pins in cycles without a write, which
the macros ignore, and does not cover inputs outside the assumptions, such
as a unit cut short without a reset. ``signoff``'s own analysis still leaves
23 as a survivor, and the bars pass with it.

Not done
--------

- ``signoff`` was not run again after the proof. ``make check-formal`` runs
  it, and ``make ci`` and ``make signoff`` run that target beside their
  other checks.
- The proof holds the gather's and the assembler's outputs to the
  assumptions above, and does not prove that those units meet them.
- Whether three complete index rows can wait at all was not settled: a cover
  of it was not reached within 20 steps before it was stopped at 10 minutes.
- gatesim and coverage were not run again with the new reset check.
