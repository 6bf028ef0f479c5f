Run 36: record of 3.1 with the routed repair of run 35
======================================================

``make record`` on main's build at commit 53dcdc4, 8 threads, 25.8 minutes.
The build held run 33's layout up to the routed database (routed DEF
sha256 10754087..., the same as runs 33 and 34), so only the repair stage
and what follows it ran again; the final DEF (sha256 1007d334...) equals
run 35's. The sign-off command gave SIGNOFF PASS (29 checks; record not
applicable, since it wrote the figures) and rewrote runs/signoff.csv.
Against run 33 four rows changed: hold_slack_ns 0.111479 to 0.108406,
power_mw 202.686 to 202.69, cell_area_um2 1.92277e+06 to 1.92272e+06 and
wire_length_um 6.62775e+06 to 6.62774e+06. The file was committed with the
removal of signoff/pending as 76e4773, the release commit of 3.1.

The kit's extra DRC rules (``make drc-extra``) then ran once on this
build's GDS: 862 rules, no marker, 3,125 s. That GDS and the release run's
(run 37) are identical in every cell and shape by KLayout's LayoutDiff with
smart cell mapping (257 cells each); as files they differ in 1,032 bytes of
time stamps at the same size. The same comparison reported a difference
against tests/cases/withdrawn_macro.gds.
