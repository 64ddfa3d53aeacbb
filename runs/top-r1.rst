top-r1: fences on the L-shaped die
===================================

The first placements at four lanes fenced each unit of the plan with an
exclusive region and its group, as ``flow/jojoba_dsc/regions.tcl`` does, and
kept the store's channels free with placement blockages. Each capture flop had
a fence of its own segment in front of its macro's pins, 80 fences in all.
Global placement stopped three times before it placed anything.

With the blockages::

    [INFO GPL-0019] Utilization:                  -107.741 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Without them::

    [INFO GPL-0014] Region name: lanes.
    [INFO GPL-0015] Region area:                845746.498 um^2
    [INFO GPL-0017] Fixed instances area:       829870.272 um^2
    [ERROR GPL-0301] Utilization 3041.470 % exceeds 100%.

Diagnosis
---------

The placer counts, against every fence, the sites outside the die polygon (the
notch, 829,870 um2) and the sites under every placement blockage, wherever
they lie. A fence's own area is the bounding box of its boxes. With the die set
to its bounding rectangle the same fence reported no fixed area and 28% use,
so the notch alone caused the error. The placer also averages its overflow over
the fences without weighting them, so the 80 small capture fences, spread at
once, started its timing repair at the first iteration on unspread cells, where
the repair stopped with ``RSZ-2008`` on a write-buffer net of 78 loads.

Fix
---

For global placement alone the die is its bounding rectangle, in which the
notch has no rows. Every region is one box. No placement blockage is drawn, since
the fences keep every unit out of the channels anyway. The capture flops are
placed and fixed in front of their pins before global placement, instead of
being fenced, which leaves six fences.

Not checked: whether a later OpenROAD counts the notch correctly.
