Sign-off rtl check along the flow, 2026-12-21
=============================================

With the synthesis hook, ``signoff``'s rtl check passes on the netlist from
synthesis and fails on the routed netlist of back-end run 4 (744 registers
of the RTL without a partner, ``u_crack_fixer.running`` listed as
different). The check was run on each stage database of run 4 to find the
step that changes its verdict, with
``signoff run signoff/mtp.toml --only rtl -D stage=STAGE -j 2``:

=====================  =======  ================================================
Stage                  Time     rtl
=====================  =======  ================================================
2_3_pdn                692 s    every item passes
3_1_scan               534 s    every item passes (SDFH scan flip-flops, SI on
                                their own QN, SE on ``scan_en``)
3_3_place              494 s    every item passes (port buffers, repair buffers,
                                the ``scan_en`` buffer tree)
4_1_scan_stitch        596 s    fails: 745 of 15,189 registers' next states
                                differ from the RTL (``u_crack_fixer.running``,
                                ``advance``, ``u_block_gather.keep_pointer[0]``
                                and 742 more)
4_2_cts                600 s    fails with the same 745
=====================  =======  ================================================

On 2_3_pdn, 3_1_scan and 3_3_place the only failing item is the pending row
itself, which has nothing to cover there. Each of those runs notes that it
compared with ``scan_en`` at 0, left the 16 ``scan_out`` ports out and let 48
of 47,590 points rest on random cycles.

What stitching changes
----------------------

The netlists of synthesis and of the routed database were compared register
by register (names, the registers, ports and macros in each D cone, and the
clock gate of each register). All 14,927 flip-flops keep their names, every
D cone and clock gate is the same, and 85,615 logic cells are the same by
name and driver (8 with swapped like pins). The scan flip-flops, 979 dummy
loads of the clock tree and buffers are added, and the tie cell of
``scan_out`` is removed. Stitching itself only moves each SI pin from its
own QN to the previous flip-flop's QN, drives ``scan_out`` from the chain
ends and moves the scan pins and their buffers. With ``scan_en`` held at 0,
as the configuration's ``[[inserted]]`` entry states, none of this reaches a
next state.

The 745 points are the fan-out of 30 registers of the RTL that synthesis
merged or that the check leaves unpaired after stitching: ``own_level[1]``
(merged into ``shift[1]``), ``product_sum[29+30k]``,
``hold[*].read_pointer``, ``rank_row``, ``triangle_valid`` and
``index_tail_row[0..3]``, which has the same name on both sides. The same
registers stayed unpaired in runs 2 and 3.

Outcome
-------

The RTL and every later netlist agree: rtl passes on the placed netlist,
equiv proves the routed and final netlists equal to the synthesized one, and
gatesim passes all 24 runs on both. The rtl check stops pairing merged
registers once the chains are stitched, while the functional logic stays
the same. The item stays open in ``signoff/pending`` as a tool row, with the
rtl run on the placed database and equiv on the final one standing in. Two
ways out were not taken in this run: keeping every flip-flop through
synthesis (Yosys ``keep``, which stops the merges, costs area and needs a
whole new back-end run) and stitching the chains in an order that the check
pairs, which no report points to.

Registers listed as moved by synthesis
--------------------------------------

The check's help has an entry for RTL registers that synthesis moved, whose
fan-out then rests on the random runs. Of the 30 registers of the RTL that
the check leaves without a partner, 26 are absent from the synthesized
netlist, because synthesis removed them and feeds their loads from
registers with the same next state: ``triangle_valid[4]`` and ``[7]``,
``u_block_gather.hold[0..1].read_pointer``,
``u_cluster_packer.stage[2..5][64]``, eleven bits of
``u_triangle_assembler.rank_row``, ``u_triangle_setup.own_level[1]`` and
``u_triangle_setup.product_sum[29+30k]``. These 26 fit the entry. The other
four, ``u_cluster_packer.index_tail_row[0..3]``, keep their names through
synthesis, so the entry's reason would not be true of them.

The 26 were listed in a ``[[retimed]]`` entry of a scratch copy of
``signoff/mtp.toml`` and the check was run on back-end run 6's databases
with ``signoff run signoff/mtp.toml --only rtl -D stage=STAGE -j 2``, each
with its own ``--out``. Its own lines, the same on both::

    4_1_scan_stitch, 221 s; 6_final, 213 s:
    OPEN  rtl          5 of 6 items passed
        fail registers: 745 of 15189 registers' next states differ from the RTL:
          u_crack_fixer.running, advance, u_block_gather.keep_pointer[0],
          u_block_gather.keep_pointer[1], u_block_gather.keep_pointer[2] and 740 more
        note: 30 registers of the RTL have no partner: u_triangle_assembler.rank_row[131], ...
        note: 5 registers of the final netlist have no partner: u_block_gather.issue_last,
          u_cluster_packer.index_tail_row[0], ..., u_cluster_packer.index_tail_row[3]

The points file is the same as without the entry. A name that matches no
register of the RTL stops the check (``'no_such_register' matches no
register of the RTL``), so the entry was read. A further run on the stitched
database that also listed the four ``index_tail_row`` bits, only to see
whether they change the outcome, left 744 of 15,188 registers failing. The
entry is therefore not committed, and rtl stays in ``signoff/pending`` as a
fault of the check, with this attempt in its reason.
