place-5: placement regions, register file leaves and hold repair after the tree
================================================================================

This run tried the flow changes asked for by the revised placement and clock
plan on two databases of run ``route-5``, which has the current RTL. The
placement regions ran from route-5's synthesis through floorplan and global
placement. The register file leaves, the scan restitch and the hold repair
after the tree ran on route-5's own clock tree (``4_cts.odb``), in a scratch
session that loads it, restitches the chains, and sources
``flow/post_cts.tcl``. Every step ran at 4 threads, one session at a time.

Placement regions
-----------------

``flow/regions.tcl`` ran as the hook before global placement on route-5's
synthesis and floorplan (``make floorplan``, then the global placement step).
It took three tries, each judged at global placement.

.. list-table::
   :header-rows: 1

   * - try
     - bank column members
     - density
     - result
   * - 1
     - whole select logic with its buffers, write registers, 3 um gap; read
       address registers in a channel region
     - 0.5
     - the hook stopped: bank 0 (3,809 cells, 567 um2 padded) needed more
       than the 10.4 x 108.3 um below its mouth
   * - 2
     - whole select logic without buffers, write registers, 2 um gap; read
       address registers in a channel region
     - 0.55
     - boxes 86 to 88 um tall, placer's utilization 70% in each bank
       column, overflow still 0.96 there at iteration 190, then GPL-0307
       (divergence in two regions)
   * - 3 (kept)
     - last four levels of the select logic, write and read address
       registers, 2 um gap; no channel regions
     - 0.4
     - see below

Try 2 in the placer's words::

  [INFO GPL-0015] Region area:                   961.114 um^2
  [INFO GPL-0018] Movable instances area:        674.018 um^2
  [INFO GPL-0019] Utilization:                    70.129 %
  [WARNING GPL-0323] Divergence detected between consecutive iterations
  [WARNING GPL-0323] Divergence detected between consecutive iterations
  Divergence occured in 2 regions.
  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The placer adds about 28% to the padded area for pin density (674 against
527 um2), so a region sized at 0.55 of the padded area is 70% full in its own
measure, above its target density of 0.56, and can't spread. The channel
regions held 14 registers each, and their overflow rose and fell between 0.11
and 0.23 from the first iteration. The placer did not say which two regions
diverged. So the whole select logic of a bank column, about 527 um2 padded,
does not fit under its own pair at the placer's density: at 0.5 in the
placer's measure it needs about 1,350 um2, or 121 um of height at 11.1 um.

Try 3 sizes at 0.4 of the padded area, about 0.51 in the placer's measure.
Its hook printed::

  Regions: bank columns at density 0.4
    bank  0:  1811 cells,   284.9 um2 padded, box 2.38 46.17 13.50 110.43
    bank  1:  1611 cells,   248.7 um2 padded, box 15.55 54.00 26.62 110.43
    bank  5:  1874 cells,   294.3 um2 padded, box 65.02 43.74 76.09 110.43
  Regions: line words at density 0.4
    word 0:  128 cells,   33.6 um2 padded, box 4.32 7.02 34.94 9.99
  Regions: 8 soft blockages (2049.4 um2) lifted for global placement

and the placer::

  [INFO GPL-0019] Utilization:                    58.257 %   (top level)
  [WARNING GPL-0302] Target density 0.5600 is too low for the available free area.
  Automatically adjusting to uniform density 0.5900.
  [INFO GPL-0019] Utilization:                    50.241 %   (ssi_bank_column_0)

The placement converged, with every region placed and no GPL-0301, 0305 or
0307, in 34 minutes at 4 threads. Against route-5's own global placement of
the same synthesis:

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - place-5
   * - final overflow
     - 0.0998 at iteration 1,669
     - 0.0980 at iteration 590
   * - HPWL
     - 1,673,805 um
     - 2,369,730 um (+42%)
   * - routability inflation
     - +5.33%
     - +23.14%
   * - timing-driven area
     - +17.33%
     - +16.30%

The wirelength rose by 42%, and the placer inflated the cells for routability
four times as much, so on these figures the regions cost more wire than they
save. Note that the current RTL still has the wide per-lane hit broadcast,
whose upper select levels now spread between the lanes and the bank columns
while the last four levels are held under the pairs. ``make congestion
ODB=3_3_place_gp.odb`` was started, but its 11-minute time-out stopped it in
the third of its five extra iterations, before any overflow figure, so
whether the overflow over the inner pairs fell is not known.

Not run
-------

``make picture`` was not run on this placement, so where the cones landed is
known only from the region boxes, which the placer keeps its members in.
``make check-floorplan CHECK_ODB=3_3_place_gp.odb`` passed on it
(``check_floorplan: pass``, 24 chains of 592 or 593 flops, SLVT 8.7% of
152,987 logic cells). ``make ci-place`` was started but rebuilt synthesis and
the floorplan first, because the copied synthesis was older than the RTL files
of this worktree, and was stopped at a 15-minute time-out before its checks
ran, so ``flow/check_place.tcl`` was not run on this placement. The
register file leaves in the channel, the gate-copy stitch order and the
delay-cell mending were written after the session on route-5's tree and were
not run.

Hold after the tree
-------------------

We first read route-5's tree as the stage does (constraints read again,
propagated clocks, placement parasitics). It has 5,964 hold misses, worst
-150.6 ps and TNS -178.1 ns: 2,791 scan inputs, 1,790 data inputs and 1,383
register file inputs. The worst is a scan hop from a free register into one
behind a clock gate copy::

     309.4 ^ u_line_drain.store_finished[39]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
     374.6 v u_sequencer.lane_data[289]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     428.4 ^ clkbuf_leaf_171_clk/Y (BUFx24_ASAP7_75t_L)
     467.3 ^ u_sequencer.u_pass_gate.u_icg_32/GCLK (ICGx1_ASAP7_75t_R)
     532.4 ^ clkbuf_1_1__f_u_sequencer.pass_clk_32/Y (BUFx24_ASAP7_75t_L)
     533.5 ^ u_sequencer.lane_data[289]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            -150.6   slack (VIOLATED)

The gate copy is an ordinary sink of the tree, so its registers come one leaf,
one ICG and two buffer levels after the free ones, here 224 ps. Of the 14,220
flops, 10,022 sit behind a gate. The chains were stitched by place alone, so
most hops between neighbours cross from one clock to another.

Stitch order. ``flow/scan_chains.tcl`` now stitches each stripe through its
gated flops first, then its free flops, so that a chain never hops from a free
flop into a gated one. The first version (gated before free, without grouping
by gate copy) was tried on route-5's tree by restitching the chains there.
With route-5's pair buffers taken off, so that the register file inputs are
not timed in either line:

.. list-table::
   :header-rows: 1

   * - chains
     - scan inputs
     - data inputs
     - register file inputs
     - worst
     - TNS
   * - route-5, by place
     - 2,784
     - 1,783
     - 14
     - -149.0 ps
     - -128.1 ns
   * - gated first
     - 2,330
     - 1,779
     - 19
     - -111.4 ps
     - -90.1 ns

Most scan misses are left, because the gated flops of a stripe belong to many
gate copies, whose clocks differ by tens of picoseconds. The committed script
therefore runs the gate copies (``flow/clock_gates.tcl``) before the stitch
and keeps each copy's flops together, south to north. That version was not
run on a tree.

Register file leaves
--------------------

``flow/post_cts.tcl`` hung each register file on a leaf buffer of its own. In
this session the buffer stood at the foot of the channel, 2.5 to 3.8 um below
the register file, and aimed at the mean of the read and write address
registers. No size met the 60 ps clock slew limit at SS, so every leaf kept
BUFx24::

  u_transpose_buffer.g_bank\[0\].u_bank.u_sram.u_macro BUFx24_ASAP7_75t_L   510.4  slew 110.3  read row  388.4 (+122.0)  write row  569.4 ( -59.0)
  u_transpose_buffer.g_bank\[8\].u_bank.u_sram.u_macro BUFx24_ASAP7_75t_L   435.5  slew 108.6  read row  432.3 (  +3.2)  write row  517.7 ( -82.1)

Over the 16 register files the slew was 108 to 115 ps, and the clock came 3
to 124 ps after the read address registers and 82 ps before to 16 ps after
the write address registers. The clock pins sit 25.6 um up the channel, so the
wire from the foot is resistive. The committed script therefore puts the
buffer in the channel beside the clock pins, and aims 25 ps ahead of the
earlier of the two registers (the free read address register), since the
write registers sit behind the bank's write gate. That version was not run.

Hold repair
-----------

After the leaves, with the constraints read again, ``repair_timing -hold
-hold_margin 10`` with the HB delay cells freed started from 8,621 endpoints.
It ran for about 40 minutes and was stopped at iteration 5,110::

      Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
              0 |       0 |       0 |            0 |    +0.0% | -127.837 | -136681.172 | u_sequencer.g_buffer[0].data_q[14]$_DFF_P_/D
           1000 |      45 |    1442 |            0 |    +0.6% | -57.353 | -65655.734 | u_sequencer.g_buffer[0].data_q[344]$_DFF_P_/D
           2000 |      51 |    2494 |            0 |    +1.0% | -54.965 | -29425.436 | u_transpose_buffer.g_bank[12].u_bank.write_bytes_q[0]$_DFF_P_/SI
           3000 |      56 |    3425 |            0 |    +1.4% | -31.984 | -10106.120 | u_sequencer.lane_data[285]$_DFF_P_/SI
           4000 |      57 |     398 |            0 |    +1.8% | -31.984 | -3028.957 | u_sequencer.lane_data[285]$_DFF_P_/SI
           5000 |      57 |    1292 |            0 |    +2.2% | -31.984 | -1401.334 | u_sequencer.lane_data[285]$_DFF_P_/SI
           5110 |      57 |    1388 |            0 |    +2.2% | -31.984 | -1401.334 | u_sequencer.lane_data[285]$_DFF_P_/SI

So the repair converges on TNS (-1.4 ns after 5,000 iterations, about 37
minutes) but not on the worst endpoint, which stays at one scan input from
iteration 3,000 on, as in route-4 (``lane_hit[711]``, -77.2 ps). The buffer
column restarts its count, so the area column is the better measure (+2.2%).
In the resizer's source (``RepairHold::repairEndHold``) a hold buffer is
backed out whenever the design's worst setup slack drops while it is below the
setup margin, and the design's worst setup slack after the tree is negative
(-180.6 ps at the sequencer's gate enables in route-5). Whether that is what
holds this endpoint was not traced, since the session was stopped before its
report. The stage is now bounded at 5,000 iterations (``SSI_HOLD_ITERATIONS``)
and then puts an HB4xp67 delay cell in front of each pin still under half the
margin, in up to four passes, where the pin's setup slack exceeds 120 ps.
That mending step was not reached in this session.
