Wire budget of route-5's placement
==================================

Run route-5 ended its global route with 3,142 overflowing edges over the inner
bank pairs, so we measured where its wires go before the RTL is restructured.
``make wire-budget`` sorts the nets of a placed database into classes and
counts their wires at the centre cut and over the inner bank pairs against the
free tracks. The plan's track budget defines the classes, the windows and the
way tracks are counted. This record gives the run and its checks.

Run
---

The script read route-5's placed database (``3_place.odb`` of its results,
after the placement repair) with two threads::

  make wire-budget NUM_CORES=2 WIRE_ODB=<route-5 results>/3_place.odb

It took 67 s and wrote ``build/flow/wire_budget.csv``. The cones and windows it
found::

  wire_budget: west window 51.624 84.656 101.078 140.656 um
  wire_budget: east window 249.372 84.656 298.826 140.656 um
  wire_budget: crossbar cone: 65433 cells, leaves u_sequencer.lane_data[] (512), u_sequencer.lane_hit[] (1024), u_sequencer.lane_slot[] (64)
  wire_budget: read selection cone: 6235 cells, leaves u_line_drain.window_select[] (128), u_transpose_buffer.g_bank[].u_bank.u_sram.u_macro (16)
  wire_budget: 14219 nets of other classes also feed a scan input
  wire_budget: control wires at the centre cut by root driver: combinational cells (1555), u_sequencer.d1_bank[] (628), u_sequencer.d1_delta[] (448), ...

Its table::

  class                     nets   HPWL mm Steiner mm   MST mm  centre  west h  west v  east h  east v
  lane trunks              13515     710.7      955.0   1024.3     906     689     412     789     440
  crossbar select trees    53518     117.2      118.2    119.4       0      94      70      89      82
  read return               7387     220.6      240.8    245.3    1469     390      23     393      33
  bank addresses             677      18.7       18.7     18.7      43      65       2      58       3
  control                  76350     646.9      705.0    728.3    2980     121      58     134      45
  scan                       722      12.3       17.6     19.5      26       2       2       3       2
  clock                      429      15.0       30.7     33.2      28       6       4       5       3
  all                     152598    1741.3     2086.0   2188.6    5452    1367     572    1472     608

  free tracks             centre  west h  west v  east h  east v
  all                       7634    2379    2506    2379    2506

The crossbar cone ends at exactly the three pass register groups, so no other
register is counted as a lane trunk. The line word registers are named
``lo_data`` in the netlist, not ``word_data`` as in the RTL, and the pattern
table lists both names.

.. list-table:: Against the router's capacity (three quarters of the free tracks)
   :header-rows: 1

   * - cut
     - wires
     - tracks
     - used
   * - centre cut, horizontal
     - 5,452
     - 5,726
     - 95%
   * - west window, horizontal
     - 1,367
     - 1,784
     - 77%
   * - east window, horizontal
     - 1,472
     - 1,784
     - 83%
   * - west window, vertical
     - 572
     - 1,880
     - 30%
   * - east window, vertical
     - 608
     - 1,880
     - 32%

The centre line runs through an M5 strap, which takes 450 of its 2,976 M4
tracks. The same script with the cut moved to x = 172.530 um (half a strap pitch
west, a copy of the script outside the repository) found all 2,976 free and the
other layers unchanged.

Bad inputs
----------

Two copies of the database were written outside the repository with OpenDB,
one with the 16 register files deleted and one with the 512
``u_line_drain.lo_data`` registers renamed to ``line_data``. Each made the
target fail with exit status 2 and wrote no CSV::

  wire_budget: FAIL: no register file instance (master ^fakeregfile_)
  wire_budget: FAIL: no register matches ^u_line_drain\.(word_data|lo_data)\[ (line word)

A database path that does not exist fails the same way (``no database``).

Not done
--------

The revised RTL has not been placed, so the plan's table has only the column
before the revision. The figures are pin-to-pin estimates on the placed
database, and nothing here was compared with the global router's own demand by
layer or with route-5's congestion map. The clock is the ideal net before the
tree. The Steiner lengths come from FLUTE, but the cut and window counts come
from spanning trees, which are 5% longer in total.
