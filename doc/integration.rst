Caracas-SSI integration
=======================

The segment store interleaver is delivered as one hard block, ``ssi``, of
350.460 x 142.830 um in ASAP7, clocked by ``clk`` at 937.5 ps, with every
signal pin on the south edge. This document is for the team that places the
block in the store unit. It gives the views, the pins and supplies, the clock
and port timing as the block's own timing model gives them, the reset and
test rules, and what is not signed off yet.

The committed views (``views/``) were built with ``make views
VIEWS_RUN=route-22`` from run ``route-22``, the final database of the current
RTL (commit ``a7f05a9``). That run took the RTL from synthesis to a final
database with the ECO stage's threshold-voltage swaps, and the whole
``signoff run`` on it meets setup and hold in both modes at SS, TT and FF,
with 0.2 ps of setup at SS and 0.7 ps of hold at SS in ``func`` (run record
route-22, section Sign-off, ``runs/route-22.rst``). The figures below are read from
the views (``scripts/views/budgets.py`` and ``scripts/views/check_model.py``)
unless a section names another source. **None of it is signed off**, and the
views will be built again from the first database that passes sign-off.

Views
-----

``make views`` builds every view from the final database of the flow (or the
database named by ``VIEWS_ODB``, with the ``.sdc``, ``.spef`` and ``.gds``
beside it) into ``build/views``. It runs one OpenROAD session for the
abstract and the tables, then one for each corner's timing model, because with
several corners loaded ``write_timing_model`` gives the fast model the slow
corner's clock-to-output. On route-18's database, of the earlier RTL, this
took about 18 minutes on two threads.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
     - kept in
   * - layout
     - ``ssi.gds``
     - copy of the flow's final GDS
     - build
   * - abstract
     - ``ssi.lef``
     - ``write_abstract_lef`` on the database, with M8 and M9 reworked as
       described under Supplies and keep-outs
     - ``views/``
   * - timing models
     - ``ssi_ss.lib``, ``ssi_tt.lib``, ``ssi_ff.lib``
     - OpenSTA's ``write_timing_model`` with the routed parasitics, one
       session a corner
     - ``views/``
   * - pin order
     - ``ssi_pins.csv``
     - the database's pins, checked against the order of ``flow/pins.tcl``
     - ``views/``
   * - scan chains
     - ``ssi_scan.csv``
     - chains traced in the database from ``scan_in[k]`` to ``scan_out[k]``
     - build
   * - netlist
     - ``ssi.v``
     - ``write_verilog`` of the database, without fill, taps and other cells
       that have no timing view
     - build
   * - parasitics
     - ``ssi.spef``, with ``ssi_ss.spef``, ``ssi_tt.spef`` and ``ssi_ff.spef``
       linked to it
     - the flow's extraction (``6_final.spef``), or the same OpenRCX
       extraction run on the database when none is there
     - build
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - copies of the block's two modes
     - build

The flow extracts once, with the first (and only) process corner of the kit's
OpenRCX rules, so a single SPEF serves SS, TT and FF, and the per-corner names
are links to it. Each committed view starts with a comment that names its
generator and the database it came from. The signoff command's ``rebuilt``
check compares the committed abstract and models with the ones last built
(``signoff run signoff/ssi.toml --only rebuilt``). ``make views-commit``
copies a new build into ``views/``.

Note that both SDC files source the signoff command's ``sdc.tcl`` for their
port budgets, so a parent that reads them needs that file too. The timing
models do not depend on it.

Outline and pins
----------------

The die is 350.460 x 142.830 um, with a core margin of 2.16 um on every side.
The core is 2.5:1, but the margin makes the die 2.454:1, which misses the
2.5:1 rectangle that the requirements ask for. The outline has been fixed
since RTL freeze.

The 1,506 signal pins (798 inputs with ``clk``, 708 outputs) sit on the south
edge and alternate between M5 (0.024 x 0.192 um) and M7 (0.032 x 0.256 um),
about 0.23 um apart, so pins on one layer are 0.46 um apart. From the west they
hold byte lanes 0 to 31, then the control segment from ``rb_valid`` at
x = 134.652 um to ``scan_out[23]`` at x = 215.824 um, then lanes 32 to 63 up
to ``ln_be[63]`` at x = 348.176 um. Each lane keeps ``rb_data[8k+7:8k]``,
``rb_emask[k]``, ``ln_data[8k+7:8k]`` and ``ln_be[k]`` together.

``views/ssi_pins.csv`` lists every signal pin in order from the west:

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``order``
     - position from the west, from 0
   * - ``name``, ``direction``
     - port and ``in`` or ``out``
   * - ``interface``
     - ``beats``, ``descriptors``, ``lines``, ``faults``, ``completions``,
       ``registers``, ``clock``, ``reset`` or ``scan``
   * - ``lane``
     - byte lane of a lane bus, ``-`` in the control segment
   * - ``layer``, ``x_um``, ``y_um``
     - pin layer and the centre of its shape in block coordinates

The generator stops unless every signal pin is one shape on M5 or M7 that
touches the south edge, and the order from the west equals the order that
``flow/pins.tcl`` builds from its lane and control lists. It also checks the
written abstract for the die size, the pin layers and edge, and the
obstructions.

Supplies and keep-outs
----------------------

The block has one supply, ``VDD`` (0.7 V at TT) with ``VSS``. Its grid runs M1
and M2 rails, M5 and M6 straps, M8 straps (horizontal) and M9 straps
(vertical), each 1.6 um wide. The M9 straps are the supply pins, 32 a rail at
a 10.8 um pitch, each from y = 2.151 to 140.679 um:

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - strap centres (um, block coordinates)
   * - ``VDD``
     - M9
     - x = 7.36 + 10.8 k, k = 0 to 31
   * - ``VSS``
     - M9
     - x = 4.16 + 10.8 k, k = 0 to 31

M9 is the kit's top routing layer, so the parent's M9 straps run over the
block on these tracks and join the pins by overlap. The abstract obstructs M8
only where the block's straps are (13 horizontal straps a rail), so the
parent must keep its own M8 and any other M9 off the block.

The abstract obstructs M1 to M7 whole, from x = 2.16 to 348.312 um and
y = 0 to 142.493 um (``write_abstract_lef -bloat_occupied_layers``). The
margin holds no cells and is on the site grid and the M4 and M5 tracks, so
parent rows can abut the outline without a halo. The 1,506 signal wires leave
southward on M5 and M7, so the parent must keep those layers free of straps
and blockages south of the pin segment (x = 2.27 to 348.18 um) for as far as
its own fan-out needs.

The static drop limit is 3% per rail, with each SRAM at 1.2 mW. The signoff
command's ``ir`` check found 1.13% on ``VDD`` and 2.21% on ``VSS`` on run
``route-22``'s final database, with the grid fed at its 32 M9 pins a rail and
169.1 mW on the workload. Route-2's sparser grid had 7.61% and 8.08%. The
parent's own drop to the block's M9 pins comes on top of these figures.

Clock
-----

``clk`` is the only clock. It runs at 937.5 ps in mode ``func`` and at 5 ns
(200 MHz) in mode ``shift``. Mode ``func`` holds ``scan_en`` at 0. In
``shift`` ``scan_en`` is timed like any other input, so sign-off checks its
setup and hold with the derates. The block's constraints assume 28 ps of setup
and 8 ps of hold uncertainty in both modes, 5% early and late derates on cells
and nets, and 10% on the SRAMs.

The tree is built with insertion delay, every clock gate copy clocking at
most 32 registers within 60 um, so the gated registers are balanced against
the free ones (plan, Clocking). Its insertion delay from the ``clk`` pin to the
rising clock pins is given below, without derates (the mean is printed by each
corner's model session). The model holds the least and
greatest as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
``clk``, so a parent tree can balance against them.

.. list-table::
   :header-rows: 1

   * - corner
     - least (ps)
     - mean at the registers (ps)
     - greatest (ps)
   * - SS (0.63 V, 100 C)
     - 303.7
     - 341.7
     - 464.4
   * - TT (0.70 V, 25 C)
     - 243.1
     - 270.6
     - 370.4
   * - FF (0.77 V, 0 C)
     - 204.1
     - 230.1
     - 320.0

The mean is what the port budgets count from. Signoff's ``clocks`` check
measures the port registers against it at SS, TT and FF (see What is not
signed off).

Ports and budgets
-----------------

Each port's budget is the external delay that the block allows, counted from
the mean clock arrival at its registers (the ``-reference_pin`` of the SDC).
The model gives setup and hold constraints and clock-to-output delays against
the edge at the ``clk`` pin, so the parent adds its own clock arrival at the
pin. The margin below says how much of the budget the block leaves unused at
the block's worst bit, from the model's figures and the mean arrival above,
without derates:

* input setup at SS: 937.5 - 28 - (341.7 + budget) - setup,
* input hold at FF: 230.1 - hold - 8, for an external delay of 0,
* output setup at SS: 341.7 + 937.5 - budget - 28 - delay, at 4 fF,
* output hold at FF: delay - 230.1 - 8, at 4 fF.

For example ``rb_data`` has a setup of 41.7 ps at SS at its worst bit. Its
budget lets it arrive 375 ps after the mean arrival, which is 341.7 + 375 =
716.7 ps after the edge at the ``clk`` pin, and the model needs it by
937.5 - 41.7 - 28 = 867.8 ps, so 151.1 ps of the budget is left. In shift the
period is 5 ns and every port's budget 2,500 ps (``python3
scripts/views/budgets.py views constraints/shift.sdc LOGS`` with the model
sessions' logs).

.. list-table::
   :header-rows: 1

   * - ports
     - budget (ps)
     - setup SS / hold FF (ps)
     - clock to output SS / FF (ps)
     - margin setup / hold (ps)
   * - ``rb_data``, ``rb_emask``, ``rb_field``, ``rb_tag``
     - 375
     - 41.7 / 188.1
     -
     - 151.1 / 34.0
   * - ``rb_valid``
     - 375
     - 80.2 / 155.1
     -
     - 112.6 / 67.0
   * - ``rb_ready``
     - 375
     -
     - 589.1 / 364.0
     - 287.1 / 125.9
   * - ``desc_data``
     - 420
     - -35.1 / 190.4
     -
     - 182.9 / 31.7
   * - ``desc_valid``
     - 420
     - -8.7 / 174.2
     -
     - 156.5 / 47.9
   * - ``desc_ready``
     - 420
     -
     - 567.8 / 353.0
     - 263.4 / 114.9
   * - ``ln_data``, ``ln_be``, ``ln_addr``, ``ln_elem``, ``ln_tag``, ``ln_valid``
     - 470
     -
     - 706.8 / 275.4
     - 74.4 / 37.3
   * - ``ln_credit``
     - 470
     - -122.3 / 148.1
     -
     - 220.1 / 74.0
   * - ``flt_valid``, ``flt_tag``, ``flt_line``
     - 420
     - -150.0 / 178.7
     -
     - 297.8 / 43.4
   * - ``cmp_valid``, ``cmp_tag``, ``cmp_fault``, ``cmp_elem``
     - 420
     -
     - 606.6 / 323.4
     - 224.6 / 85.3
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 515
     - -25.7 / 184.4
     -
     - 78.5 / 37.7
   * - ``reg_ack``, ``reg_rdata``
     - 515
     -
     - 494.3 / 301.9
     - 241.9 / 63.8
   * - ``rst_n``
     - 469 (2,500 in shift)
     - 8.3 / 174.9
     -
     - 90.5 / 47.2
   * - ``scan_in``
     - 469 (2,500 in shift)
     - -105.5 / 170.5
     -
     - 204.3 / 51.6
   * - ``scan_en``
     - 2,500 in shift
     - 258.5 / 100.2
     -
     - 1,871.8 / 121.9 in shift (without derates)
   * - ``scan_out``
     - 469 (2,500 in shift)
     -
     - 613.2 / 310.6
     - 169.0 / 72.5

Each row gives the worst bit of its group, ``python3
scripts/views/budgets.py views constraints/func.sdc LOGS`` prints each bus,
and ``python3 scripts/views/check_model.py build/views signoff/ssi.toml``
prints every bus at every corner. What stands out:

* Every margin in ``func`` is positive. The tightest are the hold margins of
  ``desc_data`` (31.7 ps), ``rb_data`` (34.0 ps), ``ln_be`` (37.3 ps) and
  ``reg_addr`` (37.7 ps) at FF for an external delay of 0, and the setup
  margins of ``ln_data`` (74.4 ps) and ``reg_we`` (78.5 ps) at SS.
* ``rst_n`` has only setup and hold arcs: no combinational path runs from it
  to a pin (the route-2 model had arcs of 103.5 and 74.3 ps to ``rb_ready``
  and ``desc_ready``).
* ``scan_en`` drives every scan flop and clock gate through a balanced tree
  of five levels (1,171 buffers). Its figures here (258.5 ps of setup at SS,
  1,871.8 ps left of its ``shift`` budget and 121.9 ps of hold margin at FF)
  are those of the views script, without the derates. Sign-off times
  ``scan_en`` in ``shift`` on the same database with the derates (see What
  is not signed off).
* The 80 unread inputs (``desc_data[127:78]``, ``reg_addr[1:0]`` and
  ``reg_wdata[31:4]``) have no arcs.

Notes on the models
~~~~~~~~~~~~~~~~~~~

The models are written from the database's own SDC with three changes. The
input drivers are dropped, because a driving cell on ``clk`` would be counted
into every arc. The derates are dropped, because ``write_timing_model`` sets
them aside anyway. The case analysis that holds ``scan_en`` at 0 in ``func``
is dropped, so that one model a corner serves both modes. No arc depends on
the clock period, so the 5 ns of ``shift`` changes nothing in the model. To
show that the rest is unchanged, a TT model was written with the case kept
(``SSI_VIEWS_FUNC_ONLY=1`` in ``scripts/views/model.tcl``) and compared arc by
arc with the committed one. That was done on route-18's views, of the earlier
RTL, and not repeated on later views. Its 2,144 arcs had the same values,
and it lacked only the setup and hold arcs of ``scan_en``.

The models carry no derate, so the parent applies its own on-chip variation
to the block as to its own cells, and 10% on whatever it reads from the SRAMs.
The clock-to-output arcs hold only the late delay, also in the FF model, so a
hold check at the parent on a path from a block output is optimistic by the
spread between early and late at that output.

The supply pins are written as ``pg_pin`` groups with a ``voltage_map``.
``scripts/views/check_model.py`` fails when a model lacks a port of the pin
table, has a port that is not one, has a supply that the abstract does not, or
when a read input has neither a setup and hold pair to ``clk`` nor a path to an
output, an output has no arc, or a value is not finite.

Reset
-----

``rst_n`` is synchronous and active low. A reset drops every store the block
holds without a completion, so the parent resets the block together with its
store queue and the producers of its beats and descriptors. The Caracas-SSI
interface, section Reset, gives the cycle-by-cycle rule. The block registers ``rst_n`` once and resets its control registers from
that copy, so it enters reset at the edge after ``rst_n`` is first sampled low
and leaves it one edge after ``rst_n`` is sampled high. Datapath registers and
the SRAMs are not reset.

The minimum reset is two cycles with ``rst_n`` low: one edge loads the reset
register and the next clears every control register and pipeline valid.
``ln_valid`` and ``cmp_valid`` may still pulse in those two cycles, which the
store queue ignores because it is in reset too. In the current RTL ``rb_ready``,
``desc_ready`` and ``reg_ack`` leave registers that clear straight from
``rst_n``, so no combinational path runs from ``rst_n`` to a pin, and the
models have none.

Lines, credits and faults
-------------------------

The block offers a line on ``ln_valid`` only with a credit. It holds 8 credits
after reset, and the store queue returns one with each cycle of ``ln_credit``,
in the order the lines were sent, and takes every offered line. A fault on
``flt_valid`` names a sent line by tag and ``ln_addr[5:0]``, no later than
that line's credit. The block then offers no younger line of that store from
the third cycle on, and the store queue drops the younger lines it holds or
receives in the meantime and still returns their credits in place. A store
completes on ``cmp_valid`` once every sent line has its credit back, with
``cmp_fault`` and ``cmp_elem`` for a faulted store. The cases and their
cycles are in the Caracas-SSI interface, section Lines, credits and faults,
and section Completion.

Scan and test
-------------

Every flip-flop is a scan flop (SDFH, which has only a QN output), and the
clock gates are opened by ``scan_en`` through their test enable. In mode
``shift`` the tester holds ``scan_en`` high and clocks ``clk`` at 200 MHz. The
route-22 database has 24 chains, ``scan_in[k]`` to ``scan_out[k]``, of 597 or
598 flops, 14,329 flops in all, so one chain has 598 flops and 23 have 597
(24 x 597 = 14,328). Each flop inverts, so the chain of 598 returns what was
shifted in and a chain of 597 its complement. ``build/views/ssi_scan.csv``
names them and gives every chain's flops in shift order (instance, cell, and
place), traced from the database through the SI pins and any buffers or
inverters between them. The generator stops if a chain branches, breaks,
loops or ends at another chain's ``scan_out``, or if a scan flop is on no
chain. The route-22 final
netlist passes the scan shift simulation of every chain (``make scan-sim``).
Note that ``scan_en`` needs its 258.5 ps of setup at SS before each edge that
it must meet, by the views script, without derates.

SRAM view
---------

The 16 register files (``fakeregfile_64x64``) have a typical Liberty view only,
which all three models use. The figures that rest on it are the clock
arrivals at the register file read clocks (their 25 fF pins are from the
typical view), the block's internal paths through the SRAMs, which the block's
sign-off derates by 10% and which the models do not show, and the drop
figures, which take each SRAM at 1.2 mW. By the plan's pipeline every port
path starts or ends at a flip-flop, so no port arc runs through an SRAM.

What is not signed off
----------------------

The whole ``signoff run signoff/ssi.toml --record`` ran on route-22's final
database (``runs/route-22.rst``) and ended open: every check passes but the
goal ``bench_throughput_pct``, which stands in ``signoff/pending``. The
project's own floorplan check is open on the die's aspect. For the parent
they mean:

* timing: setup and hold are met in both modes at SS, TT and FF, with little
  margin inside the block (0.2 ps of setup at SS, 0.7 ps of hold at SS and
  2.7 ps at FF), so the parent should not count on slack inside the block.
* ``scan_en``: with the derates, its setup in ``shift`` has 1,770.4 ps at SS
  (sign-off; it is the worst path of the mode), and its hold has 89.8 ps at
  FF and 187.2 ps at SS (a query of mode ``shift`` on the final database with
  the flow's extracted parasitics, one corner a session).
* clocks: every port register is within 41.0 ps of the mean arrival at
  SS, 39.3 ps at TT and 41.1 ps at FF, which leaves the parent the
  rest of the 46.875 ps window. Clock slew passes (51.1 ps at TT).
* slew and capacitance: no pin over the limits at any corner (worst slew
  0.318 ns at SS).
* throughput: the bench's rate is 85.5% against the rule's 100%.
* aspect: the die misses the required 2.5:1 (see Outline and pins).

The views themselves have two open points. The abstract and the models have
not been read into a parent flow yet, and the only read-back on their own (the
abstract and the three models by OpenROAD, the models by Yosys) was of
route-18's views, of the earlier RTL. Route-22's models pass
``check_model.py`` at SS, TT and FF. The abstract's
obstructions also name the threshold implant layers, as
``write_abstract_lef`` writes them.

Checks of the view generators
-----------------------------

The extraction that ``make views`` runs when a database has no SPEF was tried
once on the route-2 database (7 minutes), and its SPEF differed from the
flow's only in the date line. It has not been tried on a later database.

``make views-faults`` builds bad copies of the database and of a model, and
passes only when each generator stops on its copy with the expected message.
On the route-2 database it gave (it has not run on a later one):

.. list-table::
   :header-rows: 1

   * - bad input
     - generator
     - message
   * - ``rb_data[0]`` moved 1 um north of the edge
     - ``abstract.tcl``
     - ``port rb_data[0] at (2.256, 1.000) is off the south edge``
   * - ``rb_data[0]`` and ``rb_data[1]`` swapped
     - ``abstract.tcl``
     - ``pin 0 from the west is rb_data[1], the pin script puts rb_data[0]
       there``
   * - the eleventh flop of chain 5 moved to ``scan_in[6]``
     - ``abstract.tcl``
     - ``chain 5 reaches 0 SI pins and 0 scan outputs after 10 flops``
   * - the setup arc of ``rb_valid`` taken out of the TT model
     - ``check_model.py``
     - ``input rb_valid has neither a setup and hold pair to clk nor a path to
       an output``

No abstract was written in the three database cases.
