Hand-off views of runs route-r1 and r5 and their check
======================================================

The views were built by ``make views`` from the final database of run
route-r1 (finish stage of commit c4fae21), in a separate build folder with
the stage outputs marked old (``make -o``), since the flow's settings have
changed since that run. ``make view-check`` then compared them with the
database and with flat timing of the netlist.

Abstract
--------

write_abstract_lef gave the signal pins right, but VDD and VSS only on their
M9 straps, and obstructions on every layer that stopped at y = 264.96 um of
the 266.76 um outline and covered the M8 and M9 pins. flow/views.tcl now
writes each supply pin with every M8 and M9 strap of its net and obstructs
M1 to M7 over the whole outline. The check passed 1,393 signal pins by name,
direction, layer, rectangle and edge, 57 VDD and 58 VSS strap rectangles and
the obstructions.

Timing models
-------------

The first check run failed 72 items. Three causes were found.

- The output arcs read about 30 ps slow at SS (``lnk_ready clock-to-output
  max: model 547.2 ps, flat 516.5 ps``). write_timing_model sets the SDC's
  loads and derates aside for the input checks but takes the clock-to-output
  arcs from the arrivals of the last timing update, which had the 10 fF load
  and the 5% late derate. The model's SDC now leaves out set_load and
  set_timing_derate as well as set_driving_cell.
- VDD and VSS came out as signal inputs (``1395 pins read by OpenSTA,
  database 1393 signal ports``). They are now written as supply pins.
- The flat harness timed each input net with pin loads only (0.5 fF at the
  harness flop for lnk_data[0], against 10.4 fF in the model), because
  OpenSTA keeps the parasitics of a net read with ``read_spef -path`` on the
  block's side. scripts/view_check_spef.py now gives each harness input net a
  copy of the block's port net. The harness also drives each input through
  BUFx2_ASAP7_75t_R, the driver of the port budgets.

The table gives the figures at SS before and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Flat
   * - lnk_ready clock-to-output, max
     - 547.2 ps
     - 517.6 ps (rise, passes)
     - 516.5 ps
   * - lnk_ready clock-to-output, min
     - 536.4 ps
     - 513.0 ps
     - 494.4 ps
   * - lnk_data[0] input setup slack
     - 969.4 ps against 1031.3 ps flat
     - 967.9 ps
     - 947.9 ps
   * - core_clk latency, earliest and latest
     - 304.3 and 393.6 ps
     - 304.3 and 393.6 ps
     - 304.3 and 393.6 ps
   * - Liberty pins
     - 1,395
     - 1,393
     - 1,393 ports
   * - Failed items, three corners
     - 72
     - 29
     -

The 29 items that still fail are real limits of the models, and the check
keeps them.

- Output hold: the model has one clock-to-output arc per output, taken from
  the latest arrival, where flat timing launches the hold path on the early
  clock and the falling edge (``u_block/lnk_ready$_SDFF_PN0_/CLK`` at
  329.7 ps for min against 339.9 ps for max, without derates). The model
  reads 17 to 27 ps late at SS, 12 to 19 ps at TT and up to 14 ps at FF.
- Input checks on long port wires: the model's setup and hold values are
  single numbers taken with an ideal edge at the pin. Through BUFx2 and the
  10.4 fF wire of lnk_data[0], flat setup slack is 20.0 ps lower and hold
  slack 15.5 ps higher at SS. lnk_data[511] differs by 10.4 ps.

Clock latency in the models equals flat timing within 0.1 ps at every corner.
Flat OCV (5%, 10% on the SRAM), which the models do not carry, costs 19.1 to
32.2 ps of slack on the harness paths at SS.

Views of run r5
---------------

``make views`` and ``make view-check`` on the final database of run r5
(commit 5cb2e1b, make from the run's own copy of the sources) passed 123 of
153 items and failed 30. Every failure is an output's clock-to-output min,
the model reading later than flat timing by 18.3 to 28.7 ps at SS, 13.5 to
20.1 ps at TT and 10.6 to 15.6 ps at FF, for the cause above. The input
checks now pass: lnk_data[0] differs by +9.6 ps of setup slack at SS (20.0 ps
on route-r1). Clock latency in the models equals flat timing within 0.1 ps
(core_clk 266.1 and 409.2 ps earliest and latest at SS, with clock gates
counted).

.. code-block:: text

   PASS view_check lef pins: 1393 signal pins by name, direction, layer, rectangle and edge
   PASS view_check slow input lnk_data[0] setup slack: model 952.6 ps, flat 943.0 ps, difference +9.6 ps (tolerance 10)
   FAIL view_check slow output m_axi_araddr[47] clock-to-output min: model 469.9 ps, flat 441.2 ps, difference +28.7 ps (tolerance 10)
   FAIL view_check: 30 checks failed

Views of run r6
---------------

``make views`` ran inside run r6's ``make signoff`` (clean clone of commit
c8f7c38, one OpenROAD session for each corner, runs/signoff_r6.rst), and
``make view-check`` was run afterwards in the same clone. It passed 121 of
153 items and failed 32: the 30 outputs' clock-to-output min items, the model
reading later than flat timing by 18.4 to 28.4 ps at SS, 13.5 to 20.0 ps at
TT and 10.6 to 15.7 ps at FF, and lnk_data[0]'s input setup and hold at SS,
which the model reads 18.8 ps higher and 14.4 ps lower than flat timing
through the port buffer and its wire (on r5 the same item was 9.6 ps off and
passed). lnk_data[511] passes at 6.7 and 6.0 ps. Clock latency in the models
equals flat timing within 0.1 ps (core_clk 256.2 and 368.0 ps earliest and
latest at SS, with clock gates counted).

.. code-block:: text

   PASS view_check lef pins: 1393 signal pins by name, direction, layer, rectangle and edge
   FAIL view_check slow input lnk_data[0] setup slack: model 928.0 ps, flat 909.2 ps, difference +18.8 ps (tolerance 10)
   FAIL view_check slow input lnk_data[0] hold slack: model -49.7 ps, flat -35.3 ps, difference -14.4 ps (tolerance 10)
   PASS view_check slow core_clk latest latency: model 368.0 ps, flat 368.0 ps, difference +0.1 ps (tolerance 10)
   FAIL view_check slow output m_axi_arvalid clock-to-output min: model 515.8 ps, flat 487.4 ps, difference +28.4 ps (tolerance 10)
   FAIL view_check: 32 checks failed

Deliberate failures
-------------------

Each bad input was given in a copy of the views folder (``VIEWS=``).

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - lnk_valid moved 2.016 um north in the LEF
     - ``FAIL view_check lef pins: 1393 signal pins ..., 1 wrong, first:
       lnk_valid at {M4 0.000 130.656 0.084 130.680} west, database
       {M4 0.000 128.640 0.084 128.664} west``, exit 1
   * - core_clk's latest clock tree path raised by 20 ps in rrwc_slow.lib
     - ``FAIL view_check slow core_clk latest latency: model 413.6 ps, flat
       393.6 ps, difference +20.1 ps (tolerance 10)``, exit 1

Not checked
-----------

The GDS is checked only for presence. The shift-mode SDC is not compared with
anything, and no timing model is written for the shift mode. The check times
22 interface paths, not every port.

Model fixes
-----------

Both causes of run r6's 32 failures lay in how write_timing_model builds a
model. OpenSTA's MakeTimingModel fixes its analysis side at max, so every
clock-to-output arc is the latest arrival at the output, and the command has
no option for the earliest. It takes each input check once, at the slew that
the session has on the pin, and the model's constraints leave out the port
drivers, so that slew was zero. Both are now fixed in flow/views.tcl.

Each corner now has a late and an early model. rrwc_CORNER.lib is the late
model, and rrwc_CORNER_early.lib holds the same cell, pins and arcs with each
clock-to-output table moved by the earliest less the latest arrival at that
output. The arrivals are taken by clock edge and output edge in the same
session, without derates. The top level reads the late model with
``read_liberty -max`` and the early one with ``-min``, and the check now does
the same. OpenSTA then takes the clock-to-output arcs and the hold checks of
min analysis from the early model, as the deliberate failures below show. At
SS, lnk_ready's falling arc at 1.44 fF is 468.2 ps early and 487.5 ps late.

Every input check is now a table over the data pin's transition, on the cell
libraries' constraint axis of 5 to 320 ps. It is built from seven more
write_timing_model runs, each with ``set_input_transition`` on the data
inputs, and the harness driver's slew at the pin then selects the value. For
lnk_data[0] at SS the rising hold value falls from 127.2 ps at 5 ps to 115.8 ps
at 40 ps, and the setup value rises from -86.5 to -75.1 ps, close to the
size of the old error. The pin capacitance already held the port net (8.85 fF on
lnk_data[0], of which 8.34 fF is wire), so it was left as written. The eight
models take a corner's session from about 3 to 5.5 minutes at SS.

The views were rebuilt from a copy of run r6's final database, netlist and
libraries, one ``VIEW=CORNER openroad -threads 4 flow/views.tcl`` session for
each corner, and scripts/view_check.tcl was run directly, because the copy's
file dates would have made ``make views`` rerun the back-end stages. The LEF,
netlists and mode SDCs are run r6's. The following table gives the items of
each group before and after.

.. list-table::
   :header-rows: 1

   * - Group
     - Items before
     - Failed before
     - Items after
     - Failed after
   * - Files, LEF size, pins, supplies, obstructions
     - 6
     - 0
     - 6
     - 0
   * - SS
     - 49
     - 12
     - 51
     - 0
   * - TT
     - 49
     - 10
     - 51
     - 0
   * - FF
     - 49
     - 10
     - 51
     - 0
   * - Total
     - 153
     - 32
     - 159
     - 0

Each corner gained two items, the early model's pins and its match with the
late model. OpenSTA maps the early model onto the late one by pin and arc and
only warns where one is missing, timing that pin with the late model, so the
check fails on those warnings. The next table gives
the largest difference between model and flat timing in each group, in ps,
before and after.

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup slack
     - Input hold slack
     - Clock-to-output min
     - Clock-to-output max
   * - SS
     - 18.8 and 1.2
     - 14.4 and 2.2
     - 28.4 and 2.2
     - 2.6 and 2.6
   * - TT
     - 9.5 and 1.7
     - 9.0 and 2.0
     - 20.0 and 1.6
     - 1.8 and 1.8
   * - FF
     - 4.6 and 1.5
     - 4.6 and 2.2
     - 15.7 and 1.3
     - 1.4 and 1.4

.. code-block:: text

   PASS view_check slow early liberty: 1393 pins read by OpenSTA, database 1393 signal ports
   PASS view_check slow early model: every pin and arc matches the late model
   PASS view_check slow input lnk_data[0] setup slack: model 908.0 ps, flat 909.2 ps, difference -1.2 ps (tolerance 10)
   PASS view_check slow input lnk_data[0] hold slack: model -33.1 ps, flat -35.3 ps, difference +2.2 ps (tolerance 10)
   PASS view_check slow output m_axi_arvalid clock-to-output min: model 489.0 ps, flat 487.4 ps, difference +1.6 ps (tolerance 10)
   PASS view_check: LEF, Liberty and timing model agree with the layout and flat timing

Flat timing is unchanged, and its result files equal those of the run before
the fix at every corner. The views were written a second time with the final
flow/views.tcl, and all six models came out byte for byte the same.

Deliberate failures of the changed check
----------------------------------------

Each bad input was given in a copy of the new views folder (``VIEWS=``), with
every other file the good one.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - rrwc_typical_early.lib left out
     - ``FAIL view_check files: 15 of 16 views present, missing
       .../rrwc_typical_early.lib``, exit 1
   * - In rrwc_slow_early.lib, lnk_ready's clock-to-output and lnk_data[0]'s
       hold values raised by 20 ps
     - ``FAIL view_check slow output lnk_ready clock-to-output min: model
       489.1 ps, flat 467.5 ps, difference +21.7 ps`` and ``FAIL view_check
       slow input lnk_data[0] hold slack: model -53.1 ps, flat -35.3 ps,
       difference -17.8 ps``, exit 1
   * - In rrwc_slow.lib, lnk_data[0]'s setup tables raised by 20 ps
     - ``FAIL view_check slow input lnk_data[0] setup slack: model 888.0 ps,
       flat 909.2 ps, difference -21.2 ps``, exit 1
   * - In rrwc_fast_early.lib, s_axil_rready renamed s_axil_rready_n
     - ``FAIL view_check fast early liberty: 1393 pins read by OpenSTA,
       database 1393 signal ports, not in the database: s_axil_rready_n
       input, missing: s_axil_rready input`` and ``FAIL view_check fast early
       model: 6 pins or arcs without a match in the late model, first: Warning
       1110: cell rrwc_fast/rrwc port s_axil_rready not found in cell
       rrwc_fast_early/rrwc.``, exit 1

The first three rows were run before the arc match was added to the check,
which changes none of their lines. With the renamed pin, s_axil_rready's input
items still passed, because OpenSTA timed the pin with the late model.

Open after the fix
------------------

The models take the clock at each clock pin as an ideal edge, as the harness
does, so a slow clock edge at the top is not modelled. The early model keeps
the late model's output transition tables. Setup and hold of the early and
late models are the same tables.

Views of run r7
---------------

``make views`` ran inside run r7's ``make signoff`` (commit f2129e5, one
OpenROAD session per corner writing the late model, the early model and the
SPEF), and ``make view-check`` afterwards in the same clone passed 159 of 159
items. The clock-cell swaps of the ECO stage move the latest core_clk
latency at SS to 387.7 ps, which the model carries within 0.1 ps.

.. code-block:: text

   PASS view_check slow input lnk_data[0] setup slack: model 907.9 ps, flat 909.1 ps, difference -1.2 ps (tolerance 10)
   PASS view_check slow input lnk_data[0] hold slack: model -33.0 ps, flat -35.2 ps, difference +2.2 ps (tolerance 10)
   PASS view_check slow output m_axi_arvalid clock-to-output min: model 489.0 ps, flat 487.3 ps, difference +1.6 ps (tolerance 10)
   PASS view_check slow core_clk latest latency: model 387.7 ps, flat 387.6 ps, difference +0.1 ps (tolerance 10)
   PASS view_check: LEF, Liberty and timing model agree with the layout and flat timing
