route-1: clock tree, global and detailed routing
================================================

This run took the place-3 database (``3_6_place_repair_timing.odb``, RTL of
commit ``cfb70f1``) through the clock tree and routing. It was started with
``SSI_CTS_REPAIR=0``, so the tree was built and the register files hung on it,
but no timing repair followed. A repair after the tree was tried first: after
120 rounds and 20 minutes it had moved the worst slack from -350.5 to -240.3 ps
on 1,046 endpoints, so it was stopped and the routing went ahead without it.

Clock tree
----------

The 32 register file clock pins were taken off ``clk`` before the tree build
and hung back on it afterwards by ``flow/post_cts.tcl``, one BUFx8 or BUFx12f
a bank pair at the channel mouth. The script chose the tree level and size
that brought each pair nearest its read address register. With placement
parasitics at SS the register files came out 14.7 to 52.6 ps after their
read address registers and 61 to 120 ps after their write address registers,
which sit behind the bank's write clock gate::

  g_bank[0]  wclk BUFx8_ASAP7_75t_L   525.8  read row 474.2 ( +51.7)  write row 432.9 ( +93.0)
  g_bank[10] wclk BUFx12f_ASAP7_75t_L 538.0  read row 521.3 ( +16.7)  write row 450.5 ( +87.5)
  g_bank[13] wclk BUFx12f_ASAP7_75t_L 557.2  read row 525.2 ( +32.0)  write row 439.0 (+118.1)

The tree builder puts the 35 clock gates on a tree of their own (2 to 3
levels, as macro sinks) and the registers on another (5 to 6 levels, 4,392
sinks, 172.9 um of average sink wire), and its balancing added only 28 delay
buffers. The gates are therefore clocked about 270 ps before the registers
that drive their enables. ``make report-place STAGE=4_cts`` on the tree gave::

  worst slack max -381.1
  tns max -37520.9
  worst slack min -282.3

  u_sequencer.u_mask_gate.u_icg/ENA     1099.2 1480.3 -381.1 (VIOLATED)
  u_sequencer.u_d1_gate.u_icg/ENA       1011.4 1368.7 -357.3 (VIOLATED)
  u_sequencer.u_walk_gate.u_icg/ENA     1109.7 1466.6 -356.9 (VIOLATED)
  u_transpose_buffer.g_bank[14].u_bank.u_sram.u_macro/wdata_in[60]  620.0 337.7 -282.3 (VIOLATED)

The worst path launches at 547.0 ps of clock latency, runs 933 ps through the
sequencer's advance logic, and is captured at a gate clocked at 281.2 ps. Even
with the gate clocked like its registers it would miss by about 115 ps, so the
gate enables need both fixes: gates cloned next to their registers, so that
they sit at the leaves of the tree, and enables taken one stage earlier in the
RTL. The hold misses at the register files come from the same split, because
the bank write registers hang under their clock gate on the early tree.

Global route
------------

With the layer adjustments of ``flow/route_pre.tcl`` (M2 0.25, M3 0.2, M4 to
M7 0.1) the global route ended with no overflow after 12 extra iterations, in
9 minutes at 5 threads and 15 for the stage::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1196675        810765           67.75%             0 /  0 /  0
  M4             1384990        887940           64.11%             0 /  0 /  0
  M6             1054761        556925           52.80%             0 /  0 /  0
  M7             1140563        164494           14.42%             0 /  0 /  0
  Total          7781717       3808516           48.94%             0 /  0 /  0

  [INFO GRT-0018] Total wirelength: 2625644 um

The same database with the stock 0.25 on every layer had 2,395 overflowing
gcell edges after five iterations, on the horizontal layers over and below
the innermost bank pairs of each half (x = 75 to 100 um and 250 to 275 um,
y = 100 to 140 um), where the read data of eight banks turns toward the
control column. ``make congestion`` gives that map. Antenna repair at global
route found no violation.

Detailed route
--------------

The first detailed route at 8 threads reached 43.6 GB in the middle of its
first iteration, on a machine of 47 GB, and was stopped before it ran out of
memory. The second was started at 5 threads, limited to three iterations,
with a 48 GB swap file added to the machine for the run. Its first iteration
took 1 hour 56 minutes and ended with a quarter of a million violations::

    Completing 50% with 63900 violations.
    Completing 80% with 188735 violations.
    Completing 100% with 246793 violations.
  [INFO DRT-0199]   Number of violations = 264387.
  [INFO DRT-0267] cpu time = 09:12:01, elapsed time = 01:56:02, memory = 47077.94 (MB), peak = 47634.16 (MB)

The run was stopped at the start of the second iteration, since it could not
have converged from there. So the global route was clean only because M4 to
M7 held back a tenth of their tracks, which the detailed router can't use.
The block needs more real horizontal capacity where the read data of the
banks and the crossbar inputs meet, at the inner bank pairs. The next run
should be judged at global route with the stock adjustment (0.25), after one
or more of these changes: read selection placed by bank column so that the
read data leave each bank on M6 over the SRAMs, as the plan allows, a lower
cell density at the inner pairs, and the gate cloning above, which also moves
logic out of the control column.

Not run
-------

No routed database, GDS, extracted timing, power, IR drop, DRC or LVS came
out of this run, and the whole ``signoff run`` was not started. The database
of this run was built from the RTL before the line-drain fix of commit
``77939e5``.
