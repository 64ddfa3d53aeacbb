top-r11: each repair pass legalized
===================================

Setup was repaired in two passes, each followed by its own legalization, in
the floorplan of ``top-r10``.

Lines from the placed timing and the router::

    func_cs_on     setup WNS  -0.219 ns TNS     -2.28 ns (slow), hold WNS  -0.103 ns (fast)
    func_cs_off    setup WNS  -0.156 ns TNS     -0.45 ns (slow), hold WNS  -0.103 ns (fast)
    Metal5          870860        209812           24.09%             1 /  0 /  1
    [INFO GRT-0018] Total wirelength: 5696920 um
    comment: capacity:20 usage:21 overflow:1
    bbox = (1764.0000, 518.4000) - (1771.2000, 525.6000) on Layer -

Diagnosis
---------

Placed timing met the target in every mode. Global route left one track of
overflow, at the east mouth of channel A, where the captured read data of four
banks (``rd_data``) leave the channel. With the lane region abutting the
store's halo, the window logic's pins stood in that mouth.

On global-route parasitics the flow constraints read -4.8 ns. The worst paths
run from ``rd_bank_en`` through the write buffer's choice of word to the
banks' addresses and enables, and their last gate is a bank address
multiplexer that synthesis shares between two banks of one column (bank 1 and
bank 5): its wire must pass a row of macros, which no vertical track crosses,
so the route detours where placement's estimate ran straight.

Fix
---

The lane region leaves a 10 um mouth beside the store again (``top-r12``).
The paths to the banks need the RTL change given in ``top-r13``.

Not checked: timing after a clock tree, where the store's macros are to be
clocked about 1 ns early and these paths lose that time.
