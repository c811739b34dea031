Scan flush
==========

The scan flush writes a netlist from a database with OpenROAD, builds it under Verilator with cell models taken from
the kit's typical Liberty, a hand-written model of the clock gate and SRAM stubs whose outputs are 0, and shifts
every chain in shift mode (``scan_mode`` and ``scan_en`` high, both resets high, 40 ns per shift). The chains on
``clk`` shift first with ``rclk`` held, then chain 8 with ``clk`` held, so a flop on the wrong clock shows as a
mismatch. Every flop starts from a random value. Each chain gets a 32-bit marker followed by a per-chain
pseudo-random pattern, twice the longest chain plus 96 bits in all (1,366 here), and every bit that leaves
``scan_out[i]`` after the first ``length`` shifts is compared with ``scan_in[i]`` delayed by the chain's length. The
lengths are traced in the database from ``scan_in[i]`` through buffers and delay cells to each flop's ``SCD``, and
every scan flop must be on a chain.

Command, from the repository's root:

::

    tests/scan/run_scan_flush.sh [-f CHAIN:POSITION] DATABASE OUT

``make scan-flush`` runs it on ``build/shp/final.odb`` into ``build/shp/scan_flush/``. A run takes about 35 s, most
of it the Verilator build.

Placed database
---------------

On ``build/shp/gpl.odb`` the run stops before simulation:

::

    Error: net scan_out[0] (2282 pins, 5 ports) is not on port scan_out[0] but has its name
    netlist not written
    SCAN FLUSH FAIL

Stitching moves each ``scan_out`` port from its tie cell to the chain's output gate. For chain 0 the tie also drives
2,281 other pins (SRAM test inputs and ``gnt_data[31:27]`` among them), so the tie stays and its net keeps the name
``scan_out[0]``. In the database the two nets are apart, but the written netlist names the tie net ``scan_out[0]``,
which is the port bit, so the tie output and ``assign scan_out[0] = scan_out_gated_0`` drive the same wire. A trial
build with the name check taken out gave only a ``MULTIDRIVEN`` warning from Verilator and a passing flush, because
Verilator kept the gate's driver. The script therefore stops on such a name, and also makes ``MULTIDRIVEN`` an
error. The placement stage splits the tie with ``repair_tie_fanout``, so the name is gone from ``place.odb`` on.
Where stitching keeps the tie, renaming its net (to ``scan_out_tie_0``, say) would clear the clash at the source.
The flow is unchanged.

With the net renamed in a copy of ``gpl.odb`` outside the repository, every chain passed:

::

    chain 0 clock clk length 631 marker 631 compared 735 mismatches 0
    chain 3 clock clk length 632 marker 632 compared 734 mismatches 0
    chain 6 clock clk length 635 marker 635 compared 731 mismatches 0
    chain 8 clock rclk length 154 marker 154 compared 1212 mismatches 0
    SCAN FLUSH PASS

Failing on a broken chain
-------------------------

The option ``-f CHAIN:POSITION`` connects the ``SCD`` of one flop to the net that feeds the flop before it, after
the lengths are traced, so the chain skips one flop. On the same renamed copy:

::

    fault chain 3 position 100 u_wheel.g_head\[68\].head\[4\]_reg SCD from u_wheel.g_head\[78\].head\[5\], skipping u_wheel.ins1_q\[5\]_reg
    chain 3 clock clk length 632 marker 631 compared 734 mismatches 366
    SCAN FLUSH FAIL

    fault chain 8 position 40 u_ring.frame\[13\]\[1\]_reg SCD from u_ring.frame\[14\]\[1\], skipping u_ring.frame\[12\]\[1\]_reg
    chain 8 clock rclk length 154 marker 153 compared 1212 mismatches 620
    SCAN FLUSH FAIL

Every other chain passed in both runs and the script exited with 1. A missing database and a malformed ``-f``
argument also end in ``SCAN FLUSH FAIL`` with exit 1.

Routed database
---------------

On ``build/shp/final.odb`` (routed, with fill, antenna cells and the hold buffers of the finish stage) every chain
passed. The netlist holds 48,278 cells, after 190,453 fill and antenna cells were left out. After the clock tree the
chains pass through port buffers, repair buffers and hold delay cells, and the table counts those between
``scan_in`` and each chain's last flop. The lengths equal those in the stitching report.

=====  =====  ======  =======  ======  ========  ==========
chain  clock  length  buffers  marker  compared  mismatches
=====  =====  ======  =======  ======  ========  ==========
0      clk    631     57       631     735       0
1      clk    632     46       632     734       0
2      clk    632     30       632     734       0
3      clk    632     12       632     734       0
4      clk    631     26       631     735       0
5      clk    632     127      632     734       0
6      clk    635     269      635     731       0
7      clk    629     175      629     737       0
8      rclk   154     1        154     1212      0
=====  =====  ======  =======  ======  ========  ==========

The 5,208 scan flops are all on the nine chains. With a fault in chain 5 the same database failed:

::

    fault chain 5 position 300 gnt_word\[4\]_reg SCD from u_fsp.c4_flow\[9\], skipping u_fsp.d_res_flow\[6\]_reg
    chain 5 clock clk length 632 marker 631 compared 734 mismatches 378
    SCAN FLUSH FAIL

Databases of an earlier flow run, ``grt.odb`` after global route and ``route.odb`` after detailed route, also passed
on every chain.

Not checked
-----------

The flush is zero-delay and two-state, so it says nothing about shift timing, which the shift-mode constraints
cover, nor about capture. Scan paths through an inverter are not traced, and such a chain would be reported short.
