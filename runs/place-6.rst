place-6: crossbar by bank column, placed without regions
========================================================

This run placed the first form of the revised RTL with the flow of route-5 and
no placement regions, to see what the new crossbar does on its own. The RTL
had the reset registers cleared from ``rst_n``, the crossbar decoded in each
bank column (a go bit and a 4-bit bank index a lane in the pass register) and
the read return selected per line word with preselection per half. The later
sequencer changes (registers no longer written, gate enables from the pass
count) were not in it yet. Synthesis, floorplan and placement ran with
``make place`` at 4 threads, then ``make congestion`` (five extra global route
iterations) on ``3_place.odb`` and ``make wire-budget`` on the global
placement.

Synthesis gave 150,337 cells and 22,160 um2 with 13,515 flip-flops, against
151,977 cells, 21,942 um2 and 14,220 flip-flops for route-5. The placer's
routability passes ended at a weighted congestion of 1.24 (route-5: 1.20 to
1.28), and the global route is far worse than route-5's::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1200419        943966           78.64%             5 /  1 / 4008
  M4             1230331        955463           77.66%             6 /  1 / 7394
  M6              815155        629349           77.21%             4 /  0 / 2301
  Total          6875488       4786918           69.62%            19 / 14 / 18301
  [INFO GRT-0018] Total wirelength: 3212634 um

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - place-6
   * - global route overflow (edges)
     - 3,142
     - 18,301
   * - global route wirelength
     - 2.74 m
     - 3.21 m
   * - Steiner length, all nets (wire budget)
     - 2,086 mm (placed)
     - 2,563 mm (global placement)
   * - Steiner length, crossbar select trees
     - 118 mm
     - 504 mm
   * - wires at the centre cut, crossbar select trees
     - 0
     - 221

.. image:: place-6.png

The cause is plain in the wire budget. With one-hot hits the select trees sat
beside the pass register, and only the 1,536 hit and slot wires crossed the
die. With the decode in each bank column, nothing tells the placer where a
column's select logic belongs, and its 64-input trees spread over the whole
crossbar band, so the select trees alone went from 118 to 504 mm. The
congestion map is red from the lane band to the bank band. The column crossbar
needs its placement regions under each register file, which the next runs
add. No timing was run.
