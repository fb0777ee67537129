place-9: bank and line word registers anchored, pairs spread
============================================================

After the regions of runs place-7 and place-8 failed in the placer, this run
tried the other lever: hold the registers that end each cone at their places
during global placement and let wirelength draw the cones to them. With the
pairs spread along the edge as in place-8, ``flow/anchors.tcl``
(``SSI_ANCHORS = 1``) set each bank's write and read address registers firm
6 um under its register file and each line word register 6 um above the
south edge under its own ``ln_data`` pins, and ``flow/scan_stitch.tcl`` freed
them after global placement::

  Anchors: 1888 registers held under 16 register files and 8 line words
  Anchors: 1888 registers freed

Global placement converged, with its routability passes ending at a weighted
congestion of 1.30 (place-6: 1.24). The detailed placer then failed on 42
cells in the lane band (``DPL-0036``), beat buffer and line output registers
that the 512 anchored line word registers had crowded out. A global route of
the resized but not legalized database (``make congestion`` on
``3_4_place_resized.odb``, five extra iterations) gave::

  M2             1230187       1000201           81.30%            16 /  6 / 27700
  M4             1230135       1012980           82.35%            15 /  1 / 35887
  M6              815120        661372           81.14%             8 /  1 / 11915
  Total          6901610       4973069           72.06%            43 / 51 / 84924
  [INFO GRT-0018] Total wirelength: 3346105 um

The overlaps left by the failed legalization inflate these figures, but the
wire budget of the global placement (``make wire-budget``) shows no gain
either: 2,587 mm of Steiner length against 2,563 mm in place-6, with the read
return up from 872 to 1,478 wires at the centre cut, since spread pairs put
banks in front of the control column.

.. list-table::
   :header-rows: 1

   * - run
     - form
     - result
   * - place-6
     - no regions, packed pairs
     - global route overflow 18,301 edges
   * - place-7
     - regions of three select levels, packed pairs
     - detailed placement failed, HPWL 2.89 m
   * - place-8
     - regions of whole column cones, spread pairs
     - global placement diverged (GPL-0307)
   * - place-9
     - registers anchored, spread pairs
     - detailed placement failed, overflow 84,924 unlegalized

Three forms of placement have now failed to give the column crossbar a place
of its own. With the hits decoded from a 4-bit code in every column, each
column's 64 lanes of AND-OR logic hang between trunks that run the whole width
and one register under the bank, and nothing in that logic is a register that
could hold it near the bank. A form that registers each column's own lane
selects beside its bank (64 flops a column, 1,024 in all, fed by the short
code) would give the select trees a local start as well as a local end. That
is an RTL change, and it has not been tried.
