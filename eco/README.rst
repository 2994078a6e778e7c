Revision 2 in metal
===================

These files made release 1.2.1: revision 2 of the register map in metal
alone on release 1.2's layout. eco/rtl.patch and eco/tb.patch are the RTL and
test changes, eco/eco.mk holds the make rules that applied them to copies
under build/eco and ran the stage, and eco/design.py wrote the patched copy's
design description. The stage itself is flow/eco_revision.tcl, with
flow/eco_metal.tcl, flow/eco_hold.tcl and flow/eco_final.tcl, and its
sign-off configuration is signoff/cotillion_mc_eco.toml.

Revision 2 is part of rtl/ from release 1.3 on, and its tests are part of
tests/tb.patch, so the Makefile no longer includes eco/eco.mk and CI no
longer runs these files. They run at commit 5e5cbff, where ``make
eco-layout`` builds the change on release 1.2's rebuilt layout and ``make
eco-signoff`` judges it. Run 041-release-1.2.1 records that build.
