.. ------------------------------------------------------------------------------
.. r21_eco_on_r18.rst   The ECO stage on R18's routed database
.. ------------------------------------------------------------------------------

##########################################
R21 The ECO stage on R18's routed database
##########################################

Run: ``make -o BUILD/6_route.odb eco`` at 4 threads on a copy of R18's
6_route.odb (commit 45c94e5's flow/eco.tcl, mk/eco.mk and scripts, in a
build folder of its own), then ``make -o BUILD/6_eco.odb final gds`` at 8
threads in a worktree of 45c94e5 whose build folder held that database,
R18's netlist and floorplan. R18's floorplan and placement predate DR-17 and the
placement change of R20, so this run judges the ECO stage, not the design.
A first trial with a global route of every net in the routing step was
stopped after three passes.

1 The crash
===========

R18's ECO wrote each repair step's database after extracting it in the
same session. The extractor reorders every net's wire: R18's 6_route.odb
written out as DEF took 2,124,861 lines in its NETS section, the database
after the setup step 507,887. On that database the detailed router reported
2,710 broken connections after its first pass, on nets that no repair had
touched (net7014, ul_out_data[248]), and crashed. flow/eco.tcl now extracts
in a session of its own that writes the SPEF and no database.

2 Repair steps
==============

=====================  =====================================  ============================
Step                   Figures (ps, flow's extraction)        Changes
=====================  =====================================  ============================
hold, func, FF         hold -5.3 to +5.0                      as in R18, 20 nets
hold, shift, FF        hold -24.0 to +5.0                     as in R18, 33 nets
slew, hold, setup, SS  setup -7.4 to +3.2, hold -5.7 to +5.8  repair_design: 337 slew
                                                              violations, 418 buffers and
                                                              102 resized cells; 844 nets
=====================  =====================================  ============================

Each repair step now loads the guides of the first routing and runs an
incremental global route over its edits, so only the nets that it touched
get new guides.

3 Routing
=========

The routing step found 886 nets without wires and ran the router without a
pass limit; it stopped after 56 passes. Its counts after each pass were:

::

   7191 971 743 363 273 233 207 160 160 142 130 70 67 67 26 25 24 52
   12 12 11 11 7 7 7 7 7 4 4 4 4 3 3 7 3 3 2 2 2 ... 2 (56 passes)

It took 123 minutes at 4 threads and left 2 violations, M2 spacing between
net _007239_ and the pin edge of u_grid.u_sram_g4 at x = 147.76 µm (y =
159.9 and 166.8 µm), against R18's 71 before the ECO. The router's first
pass reworks every region, so R18's congested window had to be cleared
again. With a global route of every net instead, the first three passes
gave 5,567, 716 and 498 violations. The extraction of the result read at
SS in func: setup +4.9 ps, hold +11.3 ps.

4 Finishing
===========

``make final`` stopped on the ECO's database: check_placement found five
cells that repair_design had resized (for example _099670_, INVx1 to
INVx2) overlapping their neighbours (DPL-0033). The ECO's legalization had
locked every cell that existed before the repair, resized ones included,
so the grown cells could not move. flow/eco.tcl now locks only cells whose
master is unchanged. With it the setup step, run again on the same input
at 4 threads, gave the same figures (844 nets to route) and a database
that passed check_placement, where the first one reported the five
overlaps. The routing step was not run again, so R21 has no sign-off run,
and the figures above are the flow's own.
