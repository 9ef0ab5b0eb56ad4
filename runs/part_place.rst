Partition placement
===================

``make part-place`` at eight threads, from the synthesized partition at
``TERMS`` = 8 (25,870 cells). The outline is sized from the synthesized area
for 54% utilization: 122.6 x 87.5 um, 53.4% used by 3,226 um2 of cells and
2,258 um2 of SRAM. The query store stands at the west edge mirrored (MY) with
its pins east, the candidate SRAM at the east edge (R0) with its pins west,
and all 708 signal pins on the south edge.

``part-place-1`` had no scan stitch. Placed slack was +138 ps at P1 and no
stage below +155 ps elsewhere (P2 squarer +175, adder trees +269 and +284,
boundary in +170 and out +155).

``part-place-2`` added the stitch after global placement and joined the
supplies of the cells that placement adds. The stitch log reads::

    [INFO FLW-0915] Scan stitch: 3109 registers at this level, 8 chains of 388 to 389 registers, 0 lockup latches

The worst path is now a scan output, which carries the func budget of 500 ps
outside in the flow's constraints::

    scan_out[7] (output)                  308.30  277.46   30.84 (MET)

The first stage gate on ``part-place-2``, before the supply hook, failed::

    FAIL supply         2530 supply pins off their net place2114/VDD place2114/VSS ...

Timing-driven global placement adds buffers after the grid is built. The
flow now runs ``global_connect`` after global and detailed placement, and
the gate passes. ``check_floorplan`` passes on the placed database, and
``signoff run signoff/ivf_part.toml --early`` on it gives lock, placement,
constrained, exceptions and sdc passing.

.. list-table::
   :header-rows: 1

   * - figure
     - ``part-place-1``
     - ``part-place-2``
   * - WNS (ps)
     - +138
     - +30.8
   * - TNS (ns)
     - 0
     - 0
   * - hold, ideal clocks (ps)
     - -8.9
     - -14.3
   * - cells
     - 26,527
     - 25,427 with taps left out
   * - SLVT share
     - 0%
     - 0%

Not run: clock tree, routing, the partition's views from a routed database.
The views used by the top come from this placed database with an ideal
clock.
