DRC on other windows, 2026-12-21
================================

The drc check of ``signoff`` runs the kit's deck on a sample of the die's
windows, not on the whole GDS. On back-end run 6's GDS it ran on 124 of 620
windows and passed, and its note says that ``--seed`` draws others. It was
run twice more on the same GDS, each in a folder of its own and beside
other work:

.. code-block:: text

   signoff run signoff/mtp.toml --only drc --seed 2 --out OUT -j 4
   signoff run signoff/mtp.toml --only drc --seed 3 --out OUT -j 4

=======  ==================  =======  ======  ======================================
Seed     Windows             Time     Result  Markers in rules not judged
=======  ==================  =======  ======  ======================================
default  124 of 620          -        pass    76,757 in 19 rules (make signoff)
2        124 of 620          1212 s   pass    75,042 in 20 rules
3        124 of 620          1215 s   pass    76,492 in 20 rules
=======  ==================  =======  ======  ======================================

Each run passed its three items (``gds/wires``, ``gds/cells`` and the deck
with 258 rules). The windows were told apart by the center of the cells'
layers in each window's GDS. The default draw shares 42 windows with seed 2
and 48 with seed 3, and seeds 2 and 3 share 36, so the three draws cover
261 of the 620 windows (42%). The other 359 windows have not been run
through the deck. The rules that the check does not judge are those that
stock blocks break too, and their markers were not read.
