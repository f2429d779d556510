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

The mutant holds the packer's index-row completion at 1. It does harm only
when, in a cycle in which the pipeline advances, the oldest waiting index
row is cleared before it is written, which needs three complete rows
waiting, or two and the part-filled row being closed. The packer's own
stall keeps the waiting rows and the next item's rows at three or fewer, so
three rows wait only when an empty slot comes next. The oldest row then
goes unwritten only in a cycle that writes a header, which needs a cluster
that closes with a whole row of eight triangles, each of at least four
lane groups, so no empty slot follows, or while it waits for the bank swap,
which leaves at most two rows. Over the 12 bench runs and 840 generated
cases (cluster limits down to one triangle, levels 0 to 5, short batches,
input gaps and output back-pressure), at most two rows waited in an
advancing cycle, and at most one when the oldest was not written. This is
an argument from the RTL, not a proof, and 23 stays listed as a survivor
with it.

Not done
--------

- No formal proof was run for 23.
- gatesim and coverage were not run again with the new reset check.
