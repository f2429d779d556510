Sign-off rtl check on the clock-tree netlist, 2026-12-20
========================================================

``signoff run signoff/mtp.toml --only gatesim,equiv,rtl -D stage=4_2_cts``
on back-end run 2 (RTL of 5dcfe82) passed equiv and gatesim and failed rtl:

.. code-block:: text

   registers  fail  2442 of 14997 registers' next states differ from the RTL:
                    u_cluster_packer.stage[2][72], u_crack_fixer.running, advance, idle, ...
   macros     fail  428 of 1911 macro inputs differ from the RTL
   note: 244 registers of the RTL have no partner: u_triangle_assembler.rank_row[131], ...
   note: 205 registers of the final netlist have no partner: u_block_gather.issue_last, ...

Of the 2,442 points, 2,440 were unproved because their fan-in holds a
register without a partner, and two were listed as different.

Cause
-----

The RTL and the netlist agree. Three steps of the flow's synthesis script
rename registers, so the check cannot pair them, and every next state that
reads them stays unproved.

- The unpacked array ``stage [2:LAST]`` of ``cluster_packer`` is inferred as a
  memory. ``memory_share`` and ``opt_mem_widen`` then regroup its four 86-bit
  words into two 172-bit words, which ``memory_map`` names ``stage[1][0..171]``
  and ``stage[2][0..171]``. These names clash with the RTL's. The netlist's
  ``stage[2][72]`` is the RTL's ``stage[4][64]``, which is one of the two
  points listed as different.
- ``origin_phase`` of ``block_gather`` is extracted as a state machine and
  recoded one-hot, although its process carries a keep attribute.
- ``memory_dff`` folds ``plan_read`` of ``triangle_setup`` into the plan
  queue's read ports, and ``memory_map`` rebuilds it as two clones with
  generated names.

The other listed point, ``u_crack_fixer.running``, has 6 bits in the netlist
and 3 in the check's flattened read of the RTL, because only the low three
bits are read. The low bits of its sum depend only on the low bits of its
operands, so the difference is in naming, not in function. Merged registers
(``rank_row``, ``product_sum``, ``triangle_valid``) and registers that are dead
once the design is flattened (``issue_last``) are paired or dropped by the
check itself once the rest is paired.

Fix
---

A synthesis hook ahead of the flow's checkpoint maps the unpacked arrays to
flip-flops before the memory passes regroup them, and keeps every state
register in its RTL encoding:

.. code-block:: tcl

   memory_collect
   memory_map
   setattr -set fsm_encoding "\"none\"" w:*

A probe synthesis with this hook (outside the repository) gave the figures
below, and ``signoff --only rtl`` passed on it: 15,271 of 15,319 registers
proved, the other 48 (``row_origin``, ``start_augend`` and ``step_vector``
bits) equal over 64 random runs, and no register without a partner.

==========================  ==========  ==========  =========
Netlist                     Cells       Area (um2)  Flip-flops
==========================  ==========  ==========  =========
Flow synthesis (5dcfe82)    109,635     26,693.70   14,927
With the hook               110,351     26,737.96   14,927
==========================  ==========  ==========  =========

The probe was judged on its synthesized netlist only. It was not taken
through the flow, and its timing was not measured. The hook changes the
netlist from synthesis on, so it is not part of back-end run 3, which routes
the netlist of 5dcfe82. It will go in with the next full back-end run, and
until then ``mtp:rtl`` stands in ``signoff/pending``.
