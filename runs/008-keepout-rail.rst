Rail grazing the keep-out
=========================

After a further RTL revision the synthesized area grew to 12,354 um2, the core became
212.98 x 183.60 um, and the keep-out moved with the outline. The power grid stage then
stopped::

    [WARNING PSM-0038] Unconnected shape on net VDD at (77.004um, 48.861um) - (77.112um, 48.879um), layer: M1.
    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_172_1_3092/VDD at location (77.058um, 48.870um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The keep-out's lower edge now lay a few nanometres below a row boundary. That row was not cut,
because its cells end at the boundary, but its 18 nm rail on M1 reached into the keep-out,
and pdngen removed the rail over the whole width of the obstruction. A tap placed in that row
under the keep-out's span was left on a stub of rail.

The floorplan stage now cuts every row whose rails reach the keep-out, that is every row that
overlaps it when grown by one rail width (18 nm). On the same netlist the row holding that
tap is then cut at the keep-out, and the grid check passed::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The stage had passed on the earlier outlines only because the keep-out's edges happened to
fall clear of the rails. Results of the run that followed are in record 009.
