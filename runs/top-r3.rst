top-r3: the placer's timing repair inside fences
=================================================

After ``top-r2`` the fences changed, and timing-driven global placement, which
runs a trial repair at set overflows to weight the nets, stopped in that
repair. It stopped again with the repair moved later, to overflows of 35% and
20%::

    [INFO GPL-0101]    Iter: 186, overflow: 0.635, keep resizer changes at: 0, HPWL: 2213983400
    [CRITICAL RSZ-2008] buffering pin _46951_/Y: wire step options empty
    [INFO GPL-0101]    Iter: 281, overflow: 0.345, keep resizer changes at: 0, HPWL: 2344445838
    [CRITICAL RSZ-2008] buffering pin _35478_/Y: wire step options empty

Diagnosis
---------

Both pins drive high-fanout nets inside a fence: the clamp enable of 71 clamps,
and an inverter in the lanes with 436 loads. The repair's long-wire buffering
finds no legal buffer option on such a net and stops the run, a fault of the
tool that depends on where the cells stand, not on a setting.

Fix
---

A level with fences is placed globally for wire length, and its timing is
repaired after legalization instead (run ``top-r4`` shows that this repair is
needed). A level without fences, the partition, keeps timing-driven placement.

Not checked: whether timing-driven placement would have given better paths
than the repair after placement, since it could not finish.
