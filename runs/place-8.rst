place-8: regions under bank pairs spread along the edge
=======================================================

The revision allows the bank pairs to move along the north edge. This run
spread the eight pairs evenly (``SSI_PAIR_SPREAD = 1`` in
``flow/macros.tcl``, each pair centred in its eighth of the core), so that a
bank column's region can take the free width out to halfway to the next
register file (``flow/regions.tcl``). With that room the whole select cone of
each column (``SSI_REGION_LEVELS = 0``) went into its region, from the RTL and
synthesis of run place-7::

  Regions: bank columns at density 0.4
    bank  0:  3451 cells,   559.1 um2 padded, box 2.38 41.85 22.79 110.43
    bank  1:  3502 cells,   565.0 um2 padded, box 24.84 40.50 45.14 110.43

The sixteen boxes, each about 20.4 x 70 um, then fill the width of the die
from 40 to 110 um, and the control logic has only the lane band and the gaps
of the bank band left. Global placement diverged in its first timing-driven
pass, after the resizer had added its buffers::

  [INFO GPL-0101]    Iter: 253, overflow: 0.634, keep resizer changes at: 1, HPWL: 1321870707
  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

Nothing was routed. A column's whole select logic (about 560 um2 padded) at a
density the placer can hold needs about 1,400 um2, so the sixteen columns need
22,400 um2 of the 47,944 um2 core, which leaves the sequencer and drain too
little room near the centre. Smaller regions (four levels) under spread pairs
are the next form to judge.
