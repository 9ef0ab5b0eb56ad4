Hand-off views
==============

``views-1`` ran ``make -j3 views-files`` on copies of the final databases of
``top-route-3`` and ``part-route-1``, the last routed top (previous RTL) and
the signed-off partition. It wrote every view of both levels into
``build/views`` in 4 min 17 s at three threads. ``model-check-1`` then ran
``make model-check`` on those views in 4 min 56 s.

The engine's timing model
-------------------------

We first wrote the engine's model as the flow's abstract step does, from the
top's database with the partitions as Liberty cells. Its clock tree path
stopped at the partitions' clock pins::

    clk insertion max,rise,724.80,447.64,-277.16

(flat, model, difference in ps, at SS without derate). The latest sinks are
the partitions' SRAM clock pins, 277 ps further on through the partitions'
own trees, which the chip would have balanced against. The model is now
written flat, from both levels' netlists and parasitics in one sta session
a corner.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - flat timing
     - model on the partition's Liberty
     - flat model (``views-1``)
   * - clk tree path, latest sink
     - 724.8 ps
     - 447.6 ps
     - 724.8 ps
   * - clk tree path, earliest sink (the divider)
     - 100.6 ps
     - 100.6 ps
     - 100.6 ps
   * - input setup and hold, worst difference
     -
     - 0.0 ps
     - 0.0 ps

The model leaves out the constraints' driving cells, because a
``BUFx2_ASAP7_75t_R`` on ``clk`` adds about 25 ps to every arc, and their
exceptions, which in ``func`` name only ports and clocks.

Model against flat timing
-------------------------

``model-check-1`` fails at every corner::

    model build/views/ivf_engine_slow.lib, corner slow, mode func, tolerance 10.0 ps
    2016 arcs compared, 392 beyond the tolerance, 212 timed in one view only
    largest difference +41.7 ps at dsc_data[6] clock-to-output min
    ERROR chn_tready clock-to-output max: slack 61.8 ps in the model, 76.1 ps flat
    ERROR csr_araddr[0] setup: no timed path in the model

.. list-table::
   :header-rows: 1

   * - difference, model less flat
     - SS
     - TT
     - FF
   * - input setup and hold (809 inputs)
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - clk tree path
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - clock-to-output, late
     - +2.5 to +19.3 ps
     - +1.6 to +12.0 ps
     - +1.2 to +8.3 ps
   * - clock-to-output, early
     - +25.2 to +41.7 ps
     - +18.3 to +29.8 ps
     - +14.0 to +22.5 ps
   * - ports without arcs in the model
     - 106
     - 106
     - 106

The table gives delays, so a positive difference is a later model. The 106
ports are the 65 AXI4-Lite inputs, ``lite_rst_n``, ``scan_in[15]`` and
``scan_in[20]`` (whose chains start on the AXI4-Lite tree) and 38 AXI4-Lite
outputs. They are captured or launched on ``lite_clk``, which is made inside
the engine, and the model writer makes arcs only to clocks that are defined
on ports. The model has one clock-to-output for late and early paths, so its
early edge is the late one. The late excess is the output pin's capacitance:
the writer gives ``dsc_data[1]`` the 4.72 fF of wire behind it, so the
chip's 5 fF load becomes 9.72 fF in a table that already holds the wire.
The model gives 765.6 ps there, its table at 5 fF 753.4 ps, and flat timing
752.6 ps. No fix is made in the model. Integration times the AXI4-Lite
ports, and hold at every output, on the netlists.

The first runs of the check set the output load after the first timing
update, and sta then dropped the extracted wire of every output net: flat
clock-to-output at ``dsc_data[1]`` read 733.6 ps instead of 752.6 ps, which
put 19 ps of the check's own error on every output. The load now goes on
before the constraints are read, and the table above is from that run.

To see the check fail on a bad input, a script in the build folder added
20 ps to the setup of ``chn_tdata[0]`` and 30 ps to the clk tree path of the
slow model. The check found both::

    2016 arcs compared, 394 beyond the tolerance, 212 timed in one view only
    ERROR clk insertion delay max rise: 754.8 ps in the model, 724.8 ps flat
    ERROR chn_tdata[0] setup: slack 1144.6 ps in the model, 1164.6 ps flat

Constraints and chain map
-------------------------

All four SDCs of the engine read back into sta on the final netlists without
a warning. That alone did not catch the first SDCs, which were written with
one digit and so carried derates of 0.9 and 1.0. They are now written at the
tool's full precision, with 0.95, 1.05, 0.90 and 1.10. Their headers give the mean insertion delay at SS that the port
budgets count from: 497.2 ps for ``clk``, 424.6 ps for ``lite_clk`` and
358.3 ps for ``tck``.

The chain maps list 32 chains of 723 or 724 registers and 78 lockup latches
for the engine, and 8 chains of 388 or 389 registers for the partition. Both
match the flow's own chain map element for element, polarity included. With
one scan input disconnected by a script the map script stops on the chain
that breaks.

Not run or not checked:

* ``make views`` from a clean checkout, which builds both levels first;
* any view on the current RTL;
* the partition's Liberty and both abstracts, against anything but the flow
  that wrote them;
* the GDS, beyond its copy.

The engine's timing model on the final databases
-------------------------------------------------

``model-check-3`` ran ``make model-check`` on the final databases of
``top-final-9`` and the partition. It wrote the engine's late and early
Liberty views again, each corner in one sta session of about 4 min, and
compared them with flat timing in about 2 min a corner, 19 min 26 s in all.
Run again on the committed files, it wrote the same six views byte for byte
and the same comparison tables in 17 min 58 s.
Reading the worst arcs of ``model-check-2`` in both views gave the first three
causes below. The other two were hidden by the check itself.

* The writer timed every output with the constraints' 5 fF load still on it
  and then added the chip's load to its table. At SS without derate
  ``chn_tready`` arrives at 752.1 ps in flat timing with 5 fF. The writer's
  table gave 752.5 ps at the pin's own 0.27 fF and 764.1 ps at 5.27 fF. The
  load is now left out of the writer's session. The pin capacitance of an
  output is the wire behind it and is right, because the table is indexed by
  the whole net, so the diagnosis of ``views-1`` is withdrawn.
* The writer gives an output one table, from its latest path. The early
  clock-to-output of ``qry_tready`` was 674.4 ps in the model and 624.5 ps
  flat. OpenSTA keeps one timing group of a kind between two pins and drops
  a second, with or without ``min_delay_flag``, so the earliest paths go into
  a second view of the same cell, read with ``read_liberty -min``.
* The AXI4-Lite ports had no arcs, because ``lite_clk`` is not on a port.
  Every ``lite_clk`` edge is a ``clk`` edge, so they are now timed from the
  ``clk`` edge at the pin. The writer's session also set a zero source latency
  on every clock, which on ``lite_clk`` took the divider out. The check showed
  it on all 61 inputs (191.6 ps of setup and 215.2 ps of hold at SS) until it
  was set on ``clk`` and ``tck`` only.
* A setup or hold figure at an input is the data path less the clock latency,
  so no cell derate of the chip reaches it. For ``chn_tdata[0]`` the setup at
  SS is -300.7 ps without derate and -276.7 ps with it. The model now holds
  the sign-off derates, and the chip must not derate the engine again.
* Setup and hold were scalars at an ideal edge. Against the constraints'
  ``BUFx2_ASAP7_75t_R`` on every data input they were up to 22.0 ps
  optimistic at SS (252 arcs over 10 ps, worst the setup of
  ``qry_tdata[184]``). They are now tables over the input transition at the
  kit's seven steps, 5 to 320 ps.

The check compared both views without derates and with ideal input edges,
which hid the last two causes. Flat timing in the check now has the mode's
derates, and both views give every data input the constraints' driving cell
(the clock pins stay ideal). The check also counted ten inputs that drive
nothing (``csr_araddr[1:0]``, ``csr_awaddr[1:0]``, ``csr_wdata[31:26]``) as
timed in flat timing, where such a port reports a slack of 0 ps. They are
untimed in both views now.

``write_timing_model`` still makes the cell, its pins and the load
dependence of each output. The figures come from flat timing in the same
session (``flow/write_model.tcl``), and ``flow/finish_model.py`` writes them
into the late and early views. The AXI4-Lite outputs take their load
dependence from a second model written with ``test_mode`` high, where the
test mux passes ``clk`` to the same registers. At every corner each writer's
table met the measured arrival at the pin's own load within 1 ps, which
``flow/finish_model.py`` reports wherever it does not.

.. list-table::
   :header-rows: 1

   * - ``make model-check``
     - SS
     - TT
     - FF
   * - arcs compared, ``model-check-2``
     - 2010
     - 2010
     - 2010
   * - beyond 10 ps, ``model-check-2``
     - 391
     - 229
     - 197
   * - timed in one view only, ``model-check-2``
     - 218
     - 218
     - 218
   * - largest difference, ``model-check-2``
     - +49.8 ps
     - +38.9 ps
     - +34.2 ps
   * - arcs compared, ``model-check-3``
     - 2208
     - 2208
     - 2208
   * - beyond 10 ps, ``model-check-3``
     - 11
     - 5
     - 1
   * - timed in one view only, ``model-check-3``
     - 0
     - 0
     - 0
   * - largest difference, ``model-check-3``
     - +17.4 ps
     - +13.4 ps
     - +10.5 ps

The two runs do not compare the same thing, because ``model-check-3`` has
derates and input drivers in the check. Its lines at SS::

    2208 arcs compared, 11 beyond the tolerance, 0 timed in one view only
    largest difference +17.4 ps at csr_wdata[13] hold
    ERROR chn_tdata[297] hold: slack -282.9 ps in the model, -293.8 ps flat
    ERROR csr_araddr[2] hold: slack -67.6 ps in the model, -80.8 ps flat
    ERROR csr_wdata[13] setup: slack 832.4 ps in the model, 845.0 ps flat
    ERROR csr_wdata[13] hold: slack -115.6 ps in the model, -133.0 ps flat
    MODEL FAIL

Every remaining miss is an input with a long wire behind the pin, 11.7 fF or
more. The model's pin is one lumped capacitance, so the driver in the chip
sees more load than the wire's resistance lets it see in flat timing, and the
data arrives later in the model. Hold is optimistic by 0.8 to 17.4 ps at SS,
setup pessimistic by up to 12.7 ps, and the hold error follows the pin
capacitance (correlation 0.91 over the 867 inputs). A Liberty pin cannot
carry the wire's resistance, so these arcs stay as a listed miss. The outputs
lie within 6.9 ps at every corner, slightly optimistic on the late edge for
the same reason (correlation 0.91 with the output's wire capacitance at SS).

To see the check fail on a bad input, a script in the build folder copied
the SS views, added 20 ps to the setup table of ``chn_tdata[0]`` in the late
view and removed the clock-to-output of ``csr_rdata[0]`` from the early view.
The check found both besides the eleven known misses::

    2208 arcs compared, 13 beyond the tolerance, 0 timed in one view only
    ERROR chn_tdata[0] setup: slack 1069.4 ps in the model, 1089.8 ps flat
    ERROR csr_rdata[0] clock-to-output min: slack 739.6 ps in the model, 652.3 ps flat

With the early arc gone, sta took the late arc for hold without a warning,
87.3 ps later than flat timing. A chip run that reads the late view alone
makes the same error at every output.

Not run or not checked:

* any mode but ``func``;
* output loads other than 5 fF, the output slew tables (the writer's, and the
  early view carries the late view's), and input drivers other than
  ``BUFx2_ASAP7_75t_R``;
* ``clk`` and ``jtag_tck`` with a driver, and the clock tree paths of
  ``jtag_tck``, which are written but not compared;
* the derate override and the two-cycle AXI4-Lite exceptions in a chip run;
  the override was tried only on a netlist of one model instance;
* any tool but OpenSTA reading the views.
