First placement
===============

The first full placement of the RTL at 128 slots (commit 634de81) ran ``make place``: floorplan at 52.0% starting
utilization (core 2806 x 2340 um), scan replacement, power grid, timing-driven global placement, scan stitching into
nine chains, ``repair_design`` and detailed placement. Placed utilization was 53.6%. Timing at the slow corner with
ideal clocks:

::

    setup_wns_ns -4.016
    setup_tns_ns -143.0

Every one of the worst paths started at ``gnt_ready``. That input has a budget of 5.0 ns, because the buffer manager
sits across the die, and it enabled the 32-bit increment of the ``GRANTS`` counter. Synthesis had folded the enable
into the adder, so the port ran down the whole carry chain. The next worst paths were the sustained bucket's
carry-save stage in ``shp_bucket`` (about -1.09 ns) and the wheel's link and slot read address registers (about
-1.03 ns). A trial ``repair_timing`` on this database reached -1.12 ns, with only the counter left failing.

The fix was in the RTL: the transfer is registered first and the counter steps one edge later (commit 820f087).
The specification and the model moved the ``GRANTS`` step by the same edge. A trial global route of this database
had no overflow (Metal2 26% and Metal3 24% used).

Not checked on this run: hold, the shift mode, and timing with a clock tree.
